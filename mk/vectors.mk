# run vectors regenerated from the model against the committed folders, and
# the fault: one changed word in a copy of the committed workload run must fail
.PHONY: vectors-check vectors-check-fault

vectors-check:
	scripts/check_vectors.sh

vectors-check-fault:
	rm -rf $(BUILD)/vectors_fault
	mkdir -p $(BUILD)/vectors_fault
	cp -r tests/cases/. $(BUILD)/vectors_fault/committed
	sed -i '3y/0123456789abcdef/123456789abcdef0/' $(BUILD)/vectors_fault/committed/workload/fft.mem
	! COMMITTED=$(BUILD)/vectors_fault/committed WORK=$(BUILD)/vectors_fault/work scripts/check_vectors.sh > $(BUILD)/vectors_fault/check.log 2>&1
	grep -E '^FAIL workload differs' $(BUILD)/vectors_fault/check.log
