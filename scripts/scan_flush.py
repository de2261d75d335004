#!/usr/bin/env python3
import argparse
import functools
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 9
SCAN_IN = 'scan_si_n[{}]'
SCAN_OUT = 'scan_so_s[{}]'
SRAM_MODELS = [ROOT / 'tb/fakeram_256x64.sv', ROOT / 'tb/fakeram_256x128.sv']
BENCH = ROOT / 'tests/scan/scan_flush_tb.sv'

# the clock gate's Liberty has no function on GCLK, so read_liberty leaves it out
ICG_MODEL = '''module {name} (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
'''
ICG_PINS = {'CLK', 'ENA', 'SE', 'GCLK'}


def identifier(text):
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].split()[0]
    return text


# cell models
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.registers = []
        self.other_always = False


def read_cells(path):
    cells = {}
    cell = None
    lines = iter(Path(path).read_text().splitlines())
    for line in lines:
        line = line.strip()
        match = re.match(r'module (\w+)\(', line)
        if match:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
            continue
        match = re.match(r'(input|output) (\w+);', line)
        if match:
            (cell.inputs if match.group(1) == 'input' else cell.outputs).append(match.group(2))
            continue
        match = re.match(r'assign (\w+) = (.*);', line)
        if match:
            cell.assigns.append((match.group(1), match.group(2)))
            continue
        match = re.match(r'always @\(posedge (\w+)\)$', line)
        if match:
            body = re.match(r'(\w+) <= (.*);', next(lines).strip())
            if body:
                cell.registers.append((match.group(1), body.group(1), body.group(2)))
            else:
                cell.other_always = True
            continue
        if line.startswith('always'):
            cell.other_always = True
    return cells


def evaluate(expression, values):
    expression = re.sub(r"1'[bh]([01])", r'\1', expression)
    expression = re.sub(r'[A-Za-z_]\w*', lambda m: f'v[{m.group(0)!r}]', expression)
    return eval(expression, {'v': values}) & 1


def settle(cell, values):
    values = dict(values)
    pending = list(cell.assigns)
    while pending:
        left = []
        for target, expression in pending:
            try:
                values[target] = evaluate(expression, values)
            except KeyError:
                left.append((target, expression))
        if len(left) == len(pending):
            break
        pending = left
    return values


# how an output pin follows the input on the scan path, as (input, inverting,
# clock pin), or None for a cell that is no buffer, inverter or scan flop
@functools.cache
def stage(cell, pin):
    if cell.other_always:
        return None
    if not cell.registers:
        if len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        source = cell.inputs[0]
        response = [settle(cell, {source: bit}).get(pin) for bit in (0, 1)]
        if response == [0, 1]:
            return source, False, None
        if response == [1, 0]:
            return source, True, None
        return None

    # a scan flop, with scan enable high and every other input at both values
    if not {'SI', 'SE'} <= set(cell.inputs):
        return None
    clocks = {clock for clock, _, _ in cell.registers}
    if len(clocks) != 1:
        return None
    others = [name for name in cell.inputs if name not in ('SI', 'SE') and name not in clocks]
    response = set()
    for scan_in in (0, 1):
        for combination in range(2 ** len(others)):
            values = {name: (combination >> index) & 1 for index, name in enumerate(others)}
            values.update({'SI': scan_in, 'SE': 1})
            values = settle(cell, values)
            try:
                state = {register: evaluate(expression, values) for _, register, expression in cell.registers}
            except KeyError:
                return None
            response.add((scan_in, settle(cell, state).get(pin)))
    if response == {(0, 0), (1, 1)}:
        return 'SI', False, clocks.pop()
    if response == {(0, 1), (1, 0)}:
        return 'SI', True, clocks.pop()
    return None


# netlist
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.inputs = set()
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.aliases = {}
        for statement in re.split(r';\s*\n', text):
            statement = statement.strip()
            match = re.match(r'(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$', statement)
            if match:
                direction, high, low, name = match.groups()
                if direction == 'input':
                    self.inputs.update([name] if high is None else [f'{name}[{bit}]' for bit in range(int(low), int(high) + 1)])
                continue
            match = re.match(r'assign\s+(\S+)\s*=\s*(\S+)$', statement)
            if match:
                self.aliases[identifier(match.group(1))] = identifier(match.group(2))
                continue
            match = re.match(r'([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$', statement, re.S)
            if not match or match.group(1) in ('module', 'wire', 'endmodule'):
                continue
            master, name, body = match.group(1), identifier(match.group(2)), match.group(3)
            self.masters[name] = master
            self.pins[name] = {}
            for pin, net in re.findall(r'\.(\w+)\(((?:\\\S+\s|[^()\\])*)\)', body):
                net = net.strip()
                if net.startswith('{'):
                    bits = [identifier(part) for part in re.findall(r'\\\S+\s|[^,{}\s]+', net)]
                    for index, bit in enumerate(reversed(bits)):
                        self.pins[name][f'{pin}[{index}]'] = bit
                elif net:
                    self.pins[name][pin] = identifier(net)

    def find_drivers(self, cells):
        for name, master in self.masters.items():
            outputs = set(cells[master].outputs) if master in cells else {'GCLK', 'rd_out'}
            for pin, net in self.pins[name].items():
                if pin.split('[')[0] in outputs:
                    self.drivers[net] = (name, pin)

    def driver(self, net):
        while net in self.aliases and net not in self.drivers:
            net = self.aliases[net]
        return net, self.drivers.get(net)


# the input port that a clock net comes from, through buffers and clock gates
def clock_port(netlist, cells, net, memo):
    start = net
    if start in memo:
        return memo[start]
    port = None
    for _ in range(1000):
        net, driver = netlist.driver(net)
        if driver is None:
            port = net if net in netlist.inputs else None
            break
        name, pin = driver
        master = netlist.masters[name]
        if master.startswith('ICG'):
            net = netlist.pins[name].get('CLK')
            continue
        step = stage(cells[master], pin) if master in cells else None
        if step is None or step[2] is not None:
            break
        net = netlist.pins[name].get(step[0])
    memo[start] = port
    return port


# a chain from its scan output back to its scan input
def trace(netlist, cells, index, memo):
    flops = []
    inversions = 0
    clocks = set()
    net = SCAN_OUT.format(index)
    for _ in range(len(netlist.masters) + 1):
        net, driver = netlist.driver(net)
        if driver is None:
            if net == SCAN_IN.format(index):
                flops.reverse()
                return {'flops': flops, 'inversions': inversions, 'clocks': clocks, 'broken': None}
            if net in netlist.inputs:
                what = f'port {net}'
            elif re.fullmatch(r"\d*'[bh][01]", net):
                what = f'constant {net}'
            else:
                what = f'net {net}, which has no driver'
            return {'flops': flops, 'inversions': inversions, 'clocks': clocks, 'broken': what}
        name, pin = driver
        master = netlist.masters[name]
        step = stage(cells[master], pin) if master in cells else None
        if step is None:
            return {'flops': flops, 'inversions': inversions, 'clocks': clocks,
                    'broken': f'{master} {name} pin {pin}'}
        source, inverting, clock = step
        inversions += inverting
        if clock is not None:
            flops.append(name)
            clocks.add(clock_port(netlist, cells, netlist.pins[name].get(clock), memo))
        net = netlist.pins[name].get(source)
        if net is None:
            return {'flops': flops, 'inversions': inversions, 'clocks': clocks,
                    'broken': f'{master} {name}, with {source} open'}
    return {'flops': flops, 'inversions': inversions, 'clocks': clocks, 'broken': 'a loop'}


def trace_all(netlist_path, cells_path):
    cells = read_cells(cells_path)
    netlist = Netlist(netlist_path)
    netlist.find_drivers(cells)
    memo = {}
    return cells, netlist, [trace(netlist, cells, index, memo) for index in range(CHAINS)]


# models the netlist needs beside the cells
def write_models(netlist, cells, path):
    sram_names = {re.search(r'module\s+(\w+)', model.read_text()).group(1) for model in SRAM_MODELS}
    models = []
    missing = []
    for master in sorted(set(netlist.masters.values()) - set(cells) - sram_names):
        instances = [name for name, other in netlist.masters.items() if other == master]
        pins = set().union(*(netlist.pins[name] for name in instances))
        if master.startswith('ICG') and pins <= ICG_PINS:
            models.append(ICG_MODEL.format(name=master))
        elif not pins:
            models.append(f'module {master} ();\nendmodule\n')
        else:
            missing.append(master)
    Path(path).write_text('\n'.join(models))
    return missing


def write_parameters(chains, cycles, path):
    def listing(values):
        return "'{" + ', '.join(str(value) for value in values) + '}'
    lengths = [len(chain['flops']) if chain['broken'] is None else -1 for chain in chains]
    inverting = [chain['inversions'] % 2 for chain in chains]
    Path(path).write_text(
        f'localparam int CHAINS = {CHAINS};\n'
        f'localparam int CYCLES = {cycles};\n'
        f'localparam int NETLIST_LENGTH [CHAINS] = {listing(lengths)};\n'
        f'localparam bit NETLIST_INVERTING [CHAINS] = {listing(inverting)};\n')


def run(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # chains as stitched
    cells, netlist, chains = trace_all(arguments.netlist, arguments.cells)
    failed = False
    print(f'netlist {arguments.netlist}: {len(netlist.masters)} instances')
    for index, chain in enumerate(chains):
        clocks = ' '.join(sorted(str(clock) for clock in chain['clocks'])) or '-'
        if chain['broken']:
            print(f'chain {index}: does not reach {SCAN_IN.format(index)}, broken at {chain["broken"]} '
                  f'after {len(chain["flops"])} flops from {SCAN_OUT.format(index)}')
            continue
        print(f'chain {index}: {len(chain["flops"])} flops on {clocks}, {chain["inversions"]} inversions')
        if len(chain['clocks']) != 1 or None in chain['clocks']:
            print(f'chain {index} FAIL: its flops are clocked from {clocks}')
            failed = True
    traced = [len(chain['flops']) for chain in chains if chain['broken'] is None]
    if not traced:
        print('SCAN FLUSH FAIL: no chain could be traced')
        return 1
    cycles = 3 * max(max(traced), 64)

    missing = write_models(netlist, cells, work / 'extra_cells.v')
    if missing:
        print(f'SCAN FLUSH FAIL: no model for {" ".join(missing)}')
        return 1
    write_parameters(chains, cycles, work / 'scan_chains.svh')
    traced_at = time.monotonic()

    # build
    command = ['verilator', '--binary', '-j', str(arguments.threads), '--top-module', 'scan_flush_tb',
               '--Mdir', str(work / 'obj'), '-o', 'scan_flush', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               f'-I{work}',
               str(BENCH), arguments.cells, str(work / 'extra_cells.v'),
               *[str(model) for model in SRAM_MODELS], arguments.netlist]
    with open(work / 'verilator.log', 'w') as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            print(f'SCAN FLUSH FAIL: verilator ran past {arguments.timeout} s')
            return 1
    if result.returncode != 0:
        print(f'SCAN FLUSH FAIL: verilator stopped, see {work / "verilator.log"}')
        return 1
    built_at = time.monotonic()

    # shift
    try:
        result = subprocess.run([str(work / 'obj/scan_flush')], capture_output=True, text=True,
                                timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f'SCAN FLUSH FAIL: the simulation ran past {arguments.timeout} s')
        return 1
    (work / 'simulation.log').write_text(result.stdout + result.stderr)
    finished_at = time.monotonic()
    for line in (result.stdout + result.stderr).splitlines():
        if not line.startswith('- '):
            print(line)

    lines = [line for line in result.stdout.splitlines() if re.match(r'chain \d+ ', line)]
    verdicts = {int(line.split()[1]): line.split()[-1] for line in lines}
    if sorted(verdicts) != list(range(CHAINS)):
        print(f'the bench reported chains {sorted(verdicts)} of 0 to {CHAINS - 1}')
        failed = True
    if result.returncode != 0 or any(verdict != 'pass' for verdict in verdicts.values()):
        failed = True
    print(f'times: trace {traced_at - started:.0f} s, build {built_at - traced_at:.0f} s, '
          f'simulation {finished_at - built_at:.1f} s for {cycles} shift cycles')
    passed = sum(verdict == 'pass' for verdict in verdicts.values())
    print(f'SCAN FLUSH {"FAIL" if failed else "PASS"}: {passed} of {CHAINS} chains return the pattern')
    return 1 if failed else 0


# a chain cut in its middle, in a copy of the netlist
def plant(arguments):
    _, netlist, chains = trace_all(arguments.netlist, arguments.cells)
    chain = chains[arguments.chain]
    if chain['broken']:
        print(f'chain {arguments.chain} is already broken at {chain["broken"]}')
        return 1
    flop = chain['flops'][len(chain['flops']) // 2]
    text = Path(arguments.netlist).read_text()
    escaped = re.escape('\\' + flop + ' ') if not re.fullmatch(r'[A-Za-z_]\w*', flop) else re.escape(flop) + r'\s'
    match = re.search(r'\s' + escaped + r'\s*\(.*?\);', text, re.S)
    statement = match.group(0) if match else ''
    tied = re.sub(r'\.SI\(((?:\\\S+\s|[^()\\])*)\)', ".SI(1'b0)", statement)
    if tied == statement:
        print(f'no SI pin found on {flop}')
        return 1
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text[:match.start()] + tied + text[match.end():])
    print(f'chain {arguments.chain}: SI of {flop} (flop {len(chain["flops"]) // 2 + 1} of '
          f'{len(chain["flops"])}) tied low in {arguments.out}')
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    runner = commands.add_parser('run')
    runner.add_argument('--netlist', required=True)
    runner.add_argument('--cells', required=True)
    runner.add_argument('--work', required=True)
    runner.add_argument('--threads', type=int, default=4)
    runner.add_argument('--timeout', type=int, default=1800)
    planter = commands.add_parser('plant')
    planter.add_argument('--netlist', required=True)
    planter.add_argument('--cells', required=True)
    planter.add_argument('--chain', type=int, required=True)
    planter.add_argument('--out', required=True)
    arguments = parser.parse_args()
    return run(arguments) if arguments.command == 'run' else plant(arguments)


if __name__ == '__main__':
    sys.exit(main())
