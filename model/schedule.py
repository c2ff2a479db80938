import argparse
import sys
from pathlib import Path

from model import ekf_program

FMA_LATENCY = 5
RECIP_LATENCY = 16
RECIP_WRITE = RECIP_LATENCY - 1
FMA_WRITE = FMA_LATENCY - 1

READ_CYCLE = 0
PROGRAM_CYCLE = 2
FIRST_ISSUE = 4

# A probe is decoded in the cycle after its capture and the fault register
# is loaded at the end of that cycle, so the assembly table that depends on
# the fault can be looked up one cycle later still.
PROBE_TO_ASSEMBLY = 3

# Cycles kept between the result load and the write-back, so that the
# result register is normally empty again when the next slot is decided.
RESULT_LEAD = 8

REGISTER_WORDS = 80
CONSTANT_SLOTS = 8
ASSEMBLED_WORDS = len(ekf_program.RECORD_WORDS)

REGISTER_BASE = 0x00
RECORD_BASE = 0x80
PARAMETER_BASE = 0xA0
MEASUREMENT_BASE = 0xC0
CONSTANT_BASE = 0xC8

PROGRAM_BITS = {"update": 0, "init": 1}


class ScheduleError(Exception):
    pass


def static_addresses():
    addresses = {}
    for index, name in enumerate(ekf_program.RECORD_WORDS):
        addresses[name] = RECORD_BASE + index
    for index, name in enumerate(ekf_program.PARAMETER_NAMES):
        addresses[name] = PARAMETER_BASE + index
    for index, name in enumerate(ekf_program.MEASUREMENT_WORDS):
        addresses[name] = MEASUREMENT_BASE + index
    if len(ekf_program.CONSTANTS) > CONSTANT_SLOTS:
        raise ScheduleError(f"{len(ekf_program.CONSTANTS)} constants, the operand space has {CONSTANT_SLOTS}")
    for index, name in enumerate(ekf_program.CONSTANTS):
        addresses[name] = CONSTANT_BASE + index
    return addresses


class Operation:
    def __init__(self, index, entry):
        self.index = index
        self.kind = entry[0]
        self.dest = entry[1]
        if self.kind == "fma":
            self.sources = list(entry[2:5])
            self.negate_product = bool(entry[5])
            self.negate_addend = bool(entry[6])
        elif self.kind == "recip":
            self.sources = [entry[2]]
            self.negate_product = False
            self.negate_addend = False
        else:
            raise ScheduleError(f"unknown operation kind {self.kind}")
        self.cycle = None
        self.pipe = None

    @property
    def latency(self):
        return FMA_LATENCY if self.kind == "fma" else RECIP_LATENCY

    @property
    def write_cycle(self):
        return self.cycle + (FMA_WRITE if self.kind == "fma" else RECIP_WRITE)


class Program:
    def __init__(self, name, pipes, slot):
        self.name = name
        self.pipes = pipes
        self.slot = slot
        self.statics = static_addresses()
        self.operations = [Operation(i, entry) for i, entry in enumerate(ekf_program.PROGRAMS[name])]
        self.producer = {op.dest: op for op in self.operations}
        self.outcomes = ekf_program.WRITE_BACK[name]
        self.checks = ekf_program.CHECKS[name]

        for op in self.operations:
            for source in op.sources:
                if source not in self.producer and source not in self.statics:
                    raise ScheduleError(f"{name}: {op.dest} reads {source}, which nothing provides")

        # every check of one value is folded into one probe
        self.probes = {}
        for cause, test, names in self.checks:
            for value in names:
                finite, positive = self.probes.get(value, (0, 0))
                if test == "not_finite":
                    finite = min(finite, cause) if finite else cause
                elif test == "not_positive":
                    positive = min(positive, cause) if positive else cause
                else:
                    raise ScheduleError(f"{name}: unknown test {test}")
                self.probes[value] = (finite, positive)

        self.assembled = set()
        for outcome in self.outcomes.values():
            self.assembled.update(outcome["words"].values())

    def heights(self):
        # longest path in cycles from an operation's read to the assembly
        consumers = {op.dest: [] for op in self.operations}
        for op in self.operations:
            for source in op.sources:
                if source in consumers:
                    consumers[source].append(op)
        height = {}
        for op in reversed(self.operations):
            tail = PROBE_TO_ASSEMBLY if op.dest in self.probes else 1
            for consumer in consumers[op.dest]:
                tail = max(tail, height[consumer.dest])
            height[op.dest] = op.latency + tail
        return height

    def schedule(self):
        height = self.heights()
        ready = {}
        waiting = list(self.operations)
        pipe0_write_taken = set()
        recip_free = FIRST_ISSUE
        self.issue = {}
        cycle = FIRST_ISSUE

        while waiting:
            if cycle >= self.slot:
                raise ScheduleError(f"{self.name}: operations still waiting at cycle {self.slot}")
            candidates = [op for op in waiting
                          if all(ready.get(s, 0) <= cycle for s in op.sources if s in self.producer)
                          and all(s in ready for s in op.sources if s in self.producer)]
            candidates.sort(key=lambda op: (-height[op.dest], op.index))
            free = list(range(self.pipes))
            for op in candidates:
                if not free:
                    break
                if op.kind == "recip":
                    if 0 not in free or cycle < recip_free:
                        continue
                    pipe = 0
                    recip_free = cycle + RECIP_LATENCY
                    pipe0_write_taken.add(cycle + RECIP_WRITE)
                else:
                    usable = [p for p in free if p != 0 or cycle + FMA_WRITE not in pipe0_write_taken]
                    if not usable:
                        continue
                    pipe = usable[0]
                    if pipe == 0:
                        pipe0_write_taken.add(cycle + FMA_WRITE)
                op.cycle = cycle
                op.pipe = pipe
                free.remove(pipe)
                waiting.remove(op)
                ready[op.dest] = cycle + op.latency
                self.issue[(cycle, pipe)] = op
            cycle += 1

        self.last_issue = max(op.cycle for op in self.operations) if self.operations else FIRST_ISSUE
        self.place_probes(pipe0_write_taken)
        self.place_assembly()

    def place_probes(self, pipe0_write_taken):
        # checked values that no operation produces are read through port a of pipe 0
        self.probe_at = {}
        self.port_probes = {}
        for value, tags in self.probes.items():
            if value in self.producer:
                op = self.producer[value]
                self.probe_at[(op.write_cycle, op.pipe)] = (value, tags)
        for value, tags in self.probes.items():
            if value in self.producer:
                continue
            if value not in self.statics:
                raise ScheduleError(f"{self.name}: check of {value}, which nothing provides")
            cycle = FIRST_ISSUE
            while (cycle, 0) in self.issue or (cycle, 0) in self.probe_at or cycle in self.port_probes:
                cycle += 1
            self.port_probes[cycle] = (value, tags)
            self.probe_at[(cycle, 0)] = (value, tags)

    def place_assembly(self):
        start = self.last_issue + 1
        for (cycle, _pipe) in self.probe_at:
            start = max(start, cycle + PROBE_TO_ASSEMBLY)
        for value in self.assembled:
            if value in self.producer:
                start = max(start, self.producer[value].write_cycle + 1)
        ports = 3 * self.pipes
        self.assembly_steps = -(-ASSEMBLED_WORDS // ports)
        self.assembly_start = start
        self.result_cycle = start + self.assembly_steps
        self.write_back_cycle = self.slot - 1
        if self.result_cycle + RESULT_LEAD > self.write_back_cycle:
            raise ScheduleError(
                f"{self.name}: result at cycle {self.result_cycle} leaves less than {RESULT_LEAD} cycles"
                f" before the write-back at {self.write_back_cycle}")

    def allocate(self, words):
        reads = {op.dest: [] for op in self.operations}
        for op in self.operations:
            for source in op.sources:
                if source in reads:
                    reads[source].append(op.cycle)
        ports = 3 * self.pipes
        for outcome in self.outcomes.values():
            for index, record_word in enumerate(ekf_program.RECORD_WORDS):
                value = outcome["words"][record_word]
                if value in reads:
                    reads[value].append(self.assembly_start + index // ports)

        intervals = []
        for op in self.operations:
            if reads[op.dest]:
                intervals.append((op.write_cycle, max(reads[op.dest]), op.dest))
        intervals.sort()

        self.peak = 0
        self.peak_cycle = None
        for cycle in range(self.slot):
            live = sum(1 for write, last, _ in intervals if write < cycle <= last)
            if live > self.peak:
                self.peak, self.peak_cycle = live, cycle

        self.register = {}
        busy_until = {}
        for write, last, value in intervals:
            free = [r for r in sorted(busy_until) if busy_until[r] <= write]
            if free:
                register = free[0]
            else:
                register = len(busy_until)
            busy_until[register] = last
            self.register[value] = register
        if len(busy_until) > words:
            raise ScheduleError(
                f"{self.name}: {self.peak} values live at cycle {self.peak_cycle},"
                f" the register file has {words} words")

    def address(self, value):
        if value in self.register:
            return REGISTER_BASE + self.register[value]
        if value in self.statics:
            return self.statics[value]
        raise ScheduleError(f"{self.name}: {value} has no register and is not an input")


def flags_of(outcome):
    return (1 if outcome["age"] == "zero" else 0, outcome["valid"], outcome["fault"])


def pipe_fields(program, cycle, pipe):
    op = program.issue.get((cycle, pipe))
    issue = 0
    operands = [0, 0, 0]
    negate_product = 0
    negate_addend = 0
    if op is not None and op.kind == "fma":
        issue = 1
        operands = [program.address(s) for s in op.sources]
        negate_product = int(op.negate_product)
        negate_addend = int(op.negate_addend)
    elif op is not None:
        operands[0] = program.address(op.sources[0])
    elif pipe == 0 and cycle in program.port_probes:
        operands[0] = program.address(program.port_probes[cycle][0])

    write_en = 0
    write_addr = 0
    for candidate in (program.issue.get((cycle - FMA_WRITE, pipe)), program.issue.get((cycle - RECIP_WRITE, pipe))):
        if candidate is not None and candidate.write_cycle == cycle and candidate.dest in program.register:
            write_en = 1
            write_addr = program.register[candidate.dest]

    finite, positive = program.probe_at.get((cycle, pipe), (None, (0, 0)))[1]
    return (f"1'b{issue}, 8'h{operands[2]:02x}, 8'h{operands[1]:02x}, 8'h{operands[0]:02x},"
            f" 1'b{negate_product}, 1'b{negate_addend}, 1'b{write_en}, 7'd{write_addr},"
            f" 3'd{finite}, 3'd{positive}")


def control_fields(program, cycle):
    recip_start = 0
    recip_write = 0
    op = program.issue.get((cycle, 0))
    if op is not None and op.kind == "recip":
        recip_start = 1
    written = program.issue.get((cycle - RECIP_WRITE, 0))
    if written is not None and written.kind == "recip":
        recip_write = 1
    probe_operand = int(cycle in program.port_probes)
    assemble = int(program.assembly_start <= cycle < program.result_cycle)
    step = cycle - program.assembly_start if assemble else 0
    result_load = int(cycle == program.result_cycle)
    write_back = int(cycle == program.write_back_cycle)
    return (f"1'b{recip_start}, 1'b{recip_write}, 1'b{probe_operand}, 1'b{assemble}, 4'd{step},"
            f" 1'b{result_load}, 1'b{write_back}")


def empty_word(pipes):
    return ", ".join(["1'b0, 8'h00, 8'h00, 8'h00, 1'b0, 1'b0, 1'b0, 7'd0, 3'd0, 3'd0"] * pipes
                     + ["1'b0, 1'b0, 1'b0, 1'b0, 4'd0, 1'b0, 1'b0"])


def generate(pipes, words):
    slot = ekf_program_slot(pipes)
    programs = [Program(name, pipes, slot) for name in ("update", "init")]
    for program in programs:
        program.schedule()

    # both programs load the result in the same cycle, so that results leave at a fixed interval
    result_cycle = max(program.result_cycle for program in programs)
    for program in programs:
        program.result_cycle = result_cycle
        program.assembly_start = result_cycle - program.assembly_steps
        program.allocate(words)
    return programs, render(programs, pipes, slot)


def ekf_program_slot(pipes):
    if pipes not in (1, 2):
        raise ScheduleError("the partition has one or two FMA pipelines")
    return 512 // pipes


def render(programs, pipes, slot):
    ports = 3 * pipes
    cycle_bits = (slot - 1).bit_length()
    empty = empty_word(pipes)
    lines = []
    put = lines.append

    put(f"// generated by model/schedule.py --fma-count {pipes} from model/ekf_program.py, not to be edited")
    put("module ekf_microcode (")
    put("  input  logic                 init,")
    put("  input  logic [2:0]           cause,")
    put(f"  input  logic [{cycle_bits - 1}:0]           cycle,")
    put(f"  output logic [{pipes - 1}:0]           issue,")
    put(f"  output logic [{ports - 1}:0][7:0]      operand,")
    put(f"  output logic [{pipes - 1}:0]           negate_product,")
    put(f"  output logic [{pipes - 1}:0]           negate_addend,")
    put(f"  output logic [{pipes - 1}:0]           write_en,")
    put(f"  output logic [{pipes - 1}:0][6:0]      write_addr,")
    put(f"  output logic [{pipes - 1}:0][2:0]      finite_cause,")
    put(f"  output logic [{pipes - 1}:0][2:0]      positive_cause,")
    put("  output logic                 recip_start,")
    put("  output logic                 recip_write,")
    put("  output logic                 probe_operand,")
    put("  output logic                 assemble,")
    put("  output logic [3:0]           assemble_step,")
    put("  output logic                 result_load,")
    put("  output logic                 write_back,")
    put("  output logic                 age_zero,")
    put("  output logic                 record_valid,")
    put("  output logic                 record_fault,")
    put(f"  output logic [{CONSTANT_SLOTS - 1}:0][31:0]     constants")
    put(");")
    put("")
    pipe_width = 1 + 3 * 8 + 1 + 1 + 1 + 7 + 3 + 3
    control_width = 1 + 1 + 1 + 1 + 4 + 1 + 1
    put(f"  logic [{pipes * pipe_width + control_width - 1}:0] word;")
    put(f"  logic [{pipes - 1}:0][2:0][7:0] issue_operand;")
    put(f"  logic [{ports - 1}:0][7:0] assembly_operand;")
    put("  logic assembly_hit;")
    put("")
    put("  // fields, highest pipeline first: issue, operands c b a, negate product and addend,")
    put("  // write enable and address, finite and positive check causes, then the slot controls")
    put("  always_comb begin")
    put(f"    case ({{init, cycle}})")
    for program in programs:
        bit = PROGRAM_BITS[program.name]
        for cycle in range(slot):
            parts = [pipe_fields(program, cycle, pipe) for pipe in reversed(range(pipes))]
            parts.append(control_fields(program, cycle))
            text = ", ".join(parts)
            if text != empty:
                put(f"      {{1'b{bit}, {cycle_bits}'d{cycle}}}: word = {{{text}}};")
    put("      default: word = '0;")
    put("    endcase")
    put("  end")
    put("")
    targets = []
    for pipe in reversed(range(pipes)):
        targets += [f"issue[{pipe}]", f"issue_operand[{pipe}]", f"negate_product[{pipe}]",
                    f"negate_addend[{pipe}]", f"write_en[{pipe}]", f"write_addr[{pipe}]",
                    f"finite_cause[{pipe}]", f"positive_cause[{pipe}]"]
    targets += ["recip_start", "recip_write", "probe_operand", "assemble", "assemble_step",
                "result_load", "write_back"]
    put(f"  assign {{{', '.join(targets)}}} = word;")
    put("")

    put("  // assembly reads, by program, fault cause and cycle")
    put("  always_comb begin")
    put("    assembly_hit = 1'b1;")
    put("    assembly_operand = '0;")
    put(f"    case ({{init, cause, cycle}})")
    for program in programs:
        bit = PROGRAM_BITS[program.name]
        for cause in sorted(program.outcomes):
            outcome = program.outcomes[cause]["words"]
            for step in range(program.assembly_steps):
                cycle = program.assembly_start + step
                addresses = []
                for port in reversed(range(ports)):
                    index = step * ports + port
                    if index < ASSEMBLED_WORDS:
                        addresses.append(f"8'h{program.address(outcome[ekf_program.RECORD_WORDS[index]]):02x}")
                    else:
                        addresses.append("8'h00")
                put(f"      {{1'b{bit}, 3'd{cause}, {cycle_bits}'d{cycle}}}:"
                    f" assembly_operand = {{{', '.join(addresses)}}};")
    put("      default: assembly_hit = 1'b0;")
    put("    endcase")
    put("  end")
    put("")
    put("  always_comb begin")
    put("    operand = issue_operand;")
    put("    if (assembly_hit) begin")
    put("      operand = assembly_operand;")
    put("    end")
    put("  end")
    put("")

    put("  // age rule, valid and fault flag of the written record")
    put("  always_comb begin")
    put("    case ({init, cause})")
    for program in programs:
        bit = PROGRAM_BITS[program.name]
        for cause in sorted(program.outcomes):
            age_zero, valid, fault = flags_of(program.outcomes[cause])
            put(f"      {{1'b{bit}, 3'd{cause}}}: {{age_zero, record_valid, record_fault}} ="
                f" 3'b{age_zero}{valid}{fault};")
    put("      default: {age_zero, record_valid, record_fault} = 3'b000;")
    put("    endcase")
    put("  end")
    put("")
    put("  // constants of the operand space")
    values = list(ekf_program.CONSTANTS.values()) + [0] * (CONSTANT_SLOTS - len(ekf_program.CONSTANTS))
    for index, value in enumerate(values):
        put(f"  assign constants[{index}] = 32'h{value:08x};")
    put("")
    put("endmodule")
    return "\n".join(lines) + "\n"


def report(programs, pipes, slot):
    for program in programs:
        fma = sum(1 for op in program.operations if op.kind == "fma")
        recip = len(program.operations) - fma
        print(f"{program.name}: {fma} fma and {recip} recip in a slot of {slot} cycles;"
              f" last issue {program.last_issue}, assembly {program.assembly_start}"
              f"..{program.result_cycle - 1}, result {program.result_cycle},"
              f" write-back {program.write_back_cycle};"
              f" peak live {program.peak} at cycle {program.peak_cycle};"
              f" fma utilization {100.0 * fma / (slot * pipes):.1f}%")


def main():
    parser = argparse.ArgumentParser(description="static schedule and microcode table of the sequencer")
    parser.add_argument("--fma-count", type=int, default=1, choices=(1, 2))
    parser.add_argument("--words", type=int, default=REGISTER_WORDS, help="register file words")
    parser.add_argument("--out", default="rtl/ekf_microcode.sv")
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    arguments = parser.parse_args()

    try:
        programs, text = generate(arguments.fma_count, arguments.words)
    except ScheduleError as error:
        print(f"schedule failed: {error}", file=sys.stderr)
        return 1
    slot = ekf_program_slot(arguments.fma_count)
    report(programs, arguments.fma_count, slot)

    path = Path(arguments.out)
    if arguments.check:
        if not path.exists() or path.read_text() != text:
            print(f"{path} differs from the schedule; regenerate it", file=sys.stderr)
            return 1
        print(f"{path} matches")
        return 0
    path.write_text(text)
    print(f"wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
