SEED ?= 1

.PHONY: run plant

run:
	python3 run.py $(SEED)

# one pilot bit flipped in the stimulus that the RTL sees, so the run must fail
plant:
	! python3 run.py $(SEED) --plant
