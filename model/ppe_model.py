import sys
from dataclasses import dataclass, field

# SIZES AND CODES
WORD_MASK = (1 << 64) - 1
HEADER_MASK = (1 << 128) - 1
CODE_DEPTH = 512
SETS = 256
WAYS = 4
REGISTERS = 8
DISPATCH_ENTRIES = 64
RING_BITS = 528
RING_SIDEBAND_LSB = 512

TYPE_CONFIG = 0x3F
TYPE_REFUSED = 0x3E
TYPE_RAW_ENTRY = 0x3D

CONFIG_CONTROL = 0
CONFIG_CODE_LOW = 1
CONFIG_CODE_HIGH = 2
CONFIG_DISPATCH = 3
CONFIG_ENTRY_WRITE = 4
CONFIG_ENTRY_READ = 5

OPS = ("extract", "insert", "add", "sub", "set_bit", "clear_bit", "find_first", "count")
CONDITIONS = ("zero", "nonzero", "negative", "positive")
BRANCHES = ("next", "jump", "flag", "field")
DIRECTORY_OPS = ("none", "read", "write", "write_way")
SOURCES = {
    "hdr_low": 8,
    "hdr_high": 9,
    "entry": 10,
    "status": 11,
    "imm": 12,
    "context": 13,
    "zero": 14,
}
SOURCES.update({f"r{index}": index for index in range(REGISTERS)})

HANDLER_LIMIT = 4096


class ModelError(Exception):
    pass


def bits(value, msb, lsb):
    return (value >> lsb) & ((1 << (msb - lsb + 1)) - 1)


# HEADERS
def header_type(header):
    return bits(header, 127, 122)


def header_set(header):
    return bits(header, 15, 8)


def header_tag(header):
    return bits(header, 43, 16)


def make_header(type_code, source=0, destination=0, transaction=0, argument=0, address=0):
    """Build a header from its fields; argument covers bits [95:64]."""
    return ((type_code & 0x3F) << 122) | ((source & 0x1F) << 117) | ((destination & 0x1F) << 112) \
        | ((transaction & 0xFFFF) << 96) | ((argument & 0xFFFFFFFF) << 64) | (address & ((1 << 44) - 1))


def refused_header(header):
    original = header_type(header)
    cleared = header & ~((0x3F << 122) | (0x3F << 56)) & HEADER_MASK
    return cleared | (TYPE_REFUSED << 122) | (original << 56)


def raw_entry_header(set_index, way, entry):
    return (TYPE_RAW_ENTRY << 122) | (set_index << 72) | (way << 64) | (entry & WORD_MASK)


# CONFIGURATION PACKETS
def config_packet(operation, payload=0):
    return (TYPE_CONFIG << 122) | ((operation & 0xF) << 118) | (payload & ((1 << 118) - 1))


def control_packet(enable):
    return config_packet(CONFIG_CONTROL, 1 if enable else 0)


def code_packets(address, word):
    """The code-low and code-high packets that write one microinstruction."""
    low = config_packet(CONFIG_CODE_LOW, word & WORD_MASK)
    high = config_packet(CONFIG_CODE_HIGH, ((address & 0x1FF) << 64) | (word >> 64))
    return [low, high]


def dispatch_packet(type_code, start, valid=True):
    return config_packet(CONFIG_DISPATCH, ((type_code & 0x3F) << 64) | (int(valid) << 16) | (start & 0x1FF))


def entry_write_packet(set_index, way, entry):
    return config_packet(CONFIG_ENTRY_WRITE, (set_index << 72) | (way << 64) | (entry & WORD_MASK))


def entry_read_packet(set_index, way):
    return config_packet(CONFIG_ENTRY_READ, (set_index << 72) | (way << 64))


def program_packets(code, dispatch=None):
    """Packets that load a program: code words by address, then dispatch entries by type."""
    packets = []
    for address in sorted(code):
        packets += code_packets(address, code[address])
    for type_code, start in sorted((dispatch or {}).items()):
        packets.append(dispatch_packet(type_code, start))
    return packets


# SEC-DED
DATA_POSITIONS = [position for position in range(1, 64) if position & (position - 1)]
CHECK_LSB = 57
PARITY_BIT = 63


def parity(value):
    return bin(value).count("1") & 1


def check_bits(data):
    checks = 0
    for index, position in enumerate(DATA_POSITIONS):
        if (data >> index) & 1:
            checks ^= position
    return checks


def secded_encode(data):
    data &= (1 << 57) - 1
    checks = check_bits(data)
    overall = parity(data) ^ parity(checks)
    return data | (checks << CHECK_LSB) | (overall << PARITY_BIT)


def secded_decode(entry):
    """Return (data with a single error corrected, single, double)."""
    data = entry & ((1 << 57) - 1)
    syndrome = bits(entry, 62, 57) ^ check_bits(data)
    overall = parity(entry)
    if overall == 0 and syndrome == 0:
        return data, False, False
    if overall == 0:
        return data, False, True
    if syndrome in DATA_POSITIONS:
        data ^= 1 << DATA_POSITIONS.index(syndrome)
    return data, True, False


# BITFIELD ALU
def field_mask(lsb, msb):
    if msb < lsb:
        return 0
    return ((1 << (msb - lsb + 1)) - 1) << lsb


def rotate_right(value, amount):
    amount %= 64
    return ((value >> amount) | (value << (64 - amount))) & WORD_MASK


def alu(control, a, b):
    """One ALU: returns (result, flag)."""
    op = bits(control, 22, 20)
    condition = bits(control, 19, 18)
    mask = field_mask(bits(control, 11, 6), bits(control, 5, 0))
    value = rotate_right(b, bits(control, 17, 12)) & mask

    if op == 0:
        result = value
    elif op == 1:
        result = (a & ~mask) | value
    elif op == 2:
        result = a + value
    elif op == 3:
        result = a - value
    elif op == 4:
        result = a | (1 << (value & 63))
    elif op == 5:
        result = a & ~(1 << (value & 63))
    elif op == 6:
        result = (value & -value).bit_length() - 1 if value else 64
    else:
        result = bin(value).count("1")
    result &= WORD_MASK

    if condition == 0:
        flag = result == 0
    elif condition == 1:
        flag = result != 0
    elif condition == 2:
        flag = bool(result >> 63)
    else:
        flag = not result >> 63
    return result, flag


# MICROINSTRUCTIONS
@dataclass
class Instruction:
    end: bool
    branch: int
    target: int
    directory: int
    way: int
    push: bool
    write0: bool
    dest0: int
    write1: bool
    dest1: int
    source_a: int
    source_b: int
    source_c: int
    b1_immediate: bool
    immediate: int
    alu0: int
    alu1: int
    reserved: int


def alu_control(op="extract", condition="zero", rotate=0, lsb=0, msb=63):
    op_code = OPS.index(op) if isinstance(op, str) else op
    condition_code = CONDITIONS.index(condition) if isinstance(condition, str) else condition
    for name, value in (("rotate", rotate), ("lsb", lsb), ("msb", msb)):
        if not 0 <= value < 64:
            raise ModelError(f"{name} {value} out of range")
    return (op_code << 20) | (condition_code << 18) | (rotate << 12) | (lsb << 6) | msb


def encode_instruction(end=False, branch=0, target=0, directory=0, way=0, push=False,
                       dest0=None, dest1=None, source_a=14, source_b=14, source_c=14,
                       b1_immediate=False, immediate=0, alu0=0, alu1=0):
    """A microinstruction word; dest0 or dest1 of None leaves that write off."""
    if not 0 <= target < CODE_DEPTH or not 0 <= immediate < (1 << 16):
        raise ModelError("target or immediate out of range")
    word = int(end) << 127
    word |= branch << 125
    word |= target << 116
    word |= directory << 114
    word |= way << 112
    word |= int(push) << 111
    if dest0 is not None:
        word |= (1 << 110) | (dest0 << 107)
    if dest1 is not None:
        word |= (1 << 106) | (dest1 << 103)
    word |= source_a << 99
    word |= source_b << 95
    word |= source_c << 91
    word |= int(b1_immediate) << 90
    word |= immediate << 74
    word |= alu0 << 51
    word |= alu1 << 28
    return word


def decode_instruction(word):
    return Instruction(
        end=bool(bits(word, 127, 127)),
        branch=bits(word, 126, 125),
        target=bits(word, 124, 116),
        directory=bits(word, 115, 114),
        way=bits(word, 113, 112),
        push=bool(bits(word, 111, 111)),
        write0=bool(bits(word, 110, 110)),
        dest0=bits(word, 109, 107),
        write1=bool(bits(word, 106, 106)),
        dest1=bits(word, 105, 103),
        source_a=bits(word, 102, 99),
        source_b=bits(word, 98, 95),
        source_c=bits(word, 94, 91),
        b1_immediate=bool(bits(word, 90, 90)),
        immediate=bits(word, 89, 74),
        alu0=bits(word, 73, 51),
        alu1=bits(word, 50, 28),
        reserved=bits(word, 27, 0),
    )


# ASSEMBLER
def parse_number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise ModelError(f"not a number: {text}") from None


def parse_register(text):
    if text not in SOURCES or SOURCES[text] >= REGISTERS:
        raise ModelError(f"not a register: {text}")
    return SOURCES[text]


def parse_source(text):
    if text not in SOURCES:
        raise ModelError(f"unknown operand source: {text}")
    return SOURCES[text]


def parse_choice(text, choices, what):
    if text not in choices:
        raise ModelError(f"unknown {what}: {text}")
    return choices.index(text)


def assemble(text):
    """Assemble microcode text into {address: word}.

    One instruction a line, as bare flags (end, push) and key=value fields:
    branch, target, dir, way, w0, w1, a, b, c, b1 (b or imm), imm, and for each ALU n
    opN, condN, rotN, lsbN, msbN. 'name:' defines a label, '.org N' sets the address,
    and '#' starts a comment.
    """
    lines = []
    labels = {}
    address = 0
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        while line and ":" in line.split()[0] and "=" not in line.split()[0]:
            label, _, line = line.partition(":")
            label = label.strip()
            if not label.isidentifier() or label in labels:
                raise ModelError(f"line {number}: bad or repeated label {label}")
            labels[label] = address
            line = line.strip()
        if not line:
            continue
        if line.startswith(".org"):
            address = parse_number(line.split()[1])
            continue
        if address >= CODE_DEPTH:
            raise ModelError(f"line {number}: address {address} beyond the store")
        lines.append((number, address, line.split()))
        address += 1

    code = {}
    for number, address, tokens in lines:
        if address in code:
            raise ModelError(f"line {number}: address {address} written twice")
        try:
            code[address] = assemble_tokens(tokens, labels)
        except ModelError as error:
            raise ModelError(f"line {number}: {error}") from None
    return code


def assemble_tokens(tokens, labels):
    fields = {}
    alu_fields = [{}, {}]
    for token in tokens:
        if token in ("end", "push"):
            fields[token] = True
            continue
        key, separator, value = token.partition("=")
        if not separator:
            raise ModelError(f"unknown flag {token}")
        if key[:-1] in ("op", "cond", "rot", "lsb", "msb") and key[-1] in "01":
            alu_fields[int(key[-1])][key[:-1]] = value
        elif key == "branch":
            fields["branch"] = parse_choice(value, BRANCHES, "branch")
        elif key == "target":
            fields["target"] = labels[value] if value in labels else parse_number(value)
        elif key == "dir":
            fields["directory"] = parse_choice(value, DIRECTORY_OPS, "directory operation")
        elif key == "way":
            fields["way"] = parse_number(value)
            if not 0 <= fields["way"] < WAYS:
                raise ModelError(f"way {value} out of range")
        elif key in ("w0", "w1"):
            fields["dest" + key[1]] = parse_register(value)
        elif key in ("a", "b", "c"):
            fields["source_" + key] = parse_source(value)
        elif key == "b1":
            fields["b1_immediate"] = parse_choice(value, ("b", "imm"), "b1 select") == 1
        elif key == "imm":
            fields["immediate"] = parse_number(value)
        else:
            raise ModelError(f"unknown field {key}")

    for index, given in enumerate(alu_fields):
        fields[f"alu{index}"] = alu_control(
            op=parse_choice(given.get("op", "extract"), OPS, "ALU op"),
            condition=parse_choice(given.get("cond", "zero"), CONDITIONS, "condition"),
            rotate=parse_number(given.get("rot", "0")),
            lsb=parse_number(given.get("lsb", "0")),
            msb=parse_number(given.get("msb", "63")),
        )
    return encode_instruction(**fields)


# DIRECTORY
class Directory:
    def __init__(self):
        self.array = [[None] * WAYS for _ in range(SETS)]

    def sweep(self):
        self.array = [[0] * WAYS for _ in range(SETS)]

    def stored(self, set_index, way):
        value = self.array[set_index][way]
        if value is None:
            raise ModelError(f"directory set {set_index} way {way} read before the sweep")
        return value

    def lookup(self, set_index, tag):
        """Return (entry register, status register) for a directory read."""
        corrected = []
        status = 0
        for way in range(WAYS):
            stored = self.stored(set_index, way)
            data, single, double = secded_decode(stored)
            corrected.append(stored & ~((1 << 57) - 1) | data)
            status |= (int(single) << 3) | (int(double) << 4)
            if bits(data, 31, 28):
                status |= 1 << (5 + way)

        valid = [bits(entry, 31, 28) != 0 for entry in corrected]
        hits = [valid[way] and bits(corrected[way], 27, 0) == tag for way in range(WAYS)]
        if any(hits):
            way = hits.index(True)
            status |= 1
        elif not all(valid):
            way = valid.index(False)
        else:
            way = tag & 3
        status |= way << 1
        return corrected[way], status

    def write(self, set_index, way, data):
        self.array[set_index][way] = secded_encode(data)

    def raw_write(self, set_index, way, entry):
        self.array[set_index][way] = entry & WORD_MASK

    def raw_read(self, set_index, way):
        return self.stored(set_index, way)


# ENGINE
@dataclass
class Context:
    registers: list = field(default_factory=lambda: [None] * REGISTERS)
    entry: int = None
    status: int = None
    header: int = None


@dataclass
class Outbound:
    header: int
    message: int          # arrival index of the inbound header that caused it
    set: int              # directory set of that message, None for a hardware header
    kind: str             # handler, refused or raw_entry
    epoch: int


UNDEFINED_WORD = object()


class Engine:
    """The engine at instruction level, taking inbound headers one at a time in arrival order.

    Handlers run to completion one after another, which is one of the orders that the
    hardware may produce. order_is_legal tells whether another order is also allowed.
    """

    def __init__(self, contexts=4):
        self.contexts_count = contexts
        self.code = [None] * CODE_DEPTH
        self.directory = Directory()
        self.reset()

    def reset(self):
        self.staged_low = None
        self.enable = False
        self.dispatch = [None] * DISPATCH_ENTRIES
        self.contexts = [Context() for _ in range(self.contexts_count)]
        self.directory.sweep()
        self.arrivals = 0
        self.epoch = 0
        self.outbound = []
        self.executed = 0

    # INBOUND
    def receive(self, header, context=0):
        """Take one inbound header and return the outbound headers that it causes."""
        header &= HEADER_MASK
        message = self.arrivals
        self.arrivals += 1
        start = len(self.outbound)
        if header_type(header) == TYPE_CONFIG:
            self.epoch += 1
            self.configure(header, message)
            self.epoch += 1
        elif not self.enable:
            self.epoch += 1
            self.emit(refused_header(header), message, None, "refused")
            self.epoch += 1
        else:
            self.run_handler(header, message, context)
        return [record.header for record in self.outbound[start:]]

    def run(self, headers):
        out = []
        for header in headers:
            out += self.receive(header)
        return out

    def emit(self, header, message, set_index, kind):
        self.outbound.append(Outbound(header & HEADER_MASK, message, set_index, kind, self.epoch))

    # CONFIGURATION
    def configure(self, header, message):
        operation = bits(header, 121, 118)
        payload = header & WORD_MASK
        set_index = bits(header, 79, 72)
        way = bits(header, 65, 64)
        if operation == CONFIG_CONTROL:
            self.enable = bool(header & 1)
        elif operation == CONFIG_CODE_LOW:
            self.staged_low = payload
        elif operation == CONFIG_CODE_HIGH:
            address = bits(header, 72, 64)
            if self.staged_low is None:
                self.code[address] = UNDEFINED_WORD
            else:
                self.code[address] = (payload << 64) | self.staged_low
        elif operation == CONFIG_DISPATCH:
            type_code = bits(header, 69, 64)
            self.dispatch[type_code] = bits(header, 8, 0) if bits(header, 16, 16) else None
        elif operation == CONFIG_ENTRY_WRITE:
            self.directory.raw_write(set_index, way, payload)
        elif operation == CONFIG_ENTRY_READ:
            entry = self.directory.raw_read(set_index, way)
            self.emit(raw_entry_header(set_index, way, entry), message, None, "raw_entry")

    # HANDLERS
    def run_handler(self, header, message, context_index):
        context = self.contexts[context_index]
        context.header = header
        start = self.dispatch[header_type(header)]
        pc = 0 if start is None else start
        for _ in range(HANDLER_LIMIT):
            word = self.code[pc]
            if word is None or word is UNDEFINED_WORD:
                raise ModelError(f"fetch of undefined microcode at {pc}")
            instruction = decode_instruction(word)
            if instruction.reserved:
                raise ModelError(f"reserved bits set in the microinstruction at {pc}")
            pc = self.execute(instruction, pc, context, context_index, message)
            self.executed += 1
            if pc is None:
                return
        raise ModelError(f"handler of message {message} did not end")

    def operand(self, source, context, context_index, immediate):
        if source < REGISTERS:
            value = context.registers[source]
        elif source == 8:
            value = context.header & WORD_MASK
        elif source == 9:
            value = context.header >> 64
        elif source == 10:
            value = context.entry
        elif source == 11:
            value = context.status
        elif source == 12:
            value = immediate
        elif source == 13:
            value = context_index
        else:
            value = 0
        if value is None:
            raise ModelError(f"read of undefined operand source {source}")
        return value

    def execute(self, instruction, pc, context, context_index, message):
        """Execute one instruction; return the next PC, or None at the end of the handler."""
        read = lambda source: self.operand(source, context, context_index, instruction.immediate)
        b = read(instruction.source_b)
        result0, flag0 = alu(instruction.alu0, read(instruction.source_a), b)
        b1 = instruction.immediate if instruction.b1_immediate else b
        result1, _ = alu(instruction.alu1, read(instruction.source_c), b1)

        set_index = header_set(context.header)
        if instruction.directory == 1:
            context.entry, context.status = self.directory.lookup(set_index, header_tag(context.header))
        elif instruction.directory == 2:
            if context.status is None:
                raise ModelError("directory write to the status way with the status register undefined")
            self.directory.write(set_index, bits(context.status, 2, 1), result1)
        elif instruction.directory == 3:
            self.directory.write(set_index, instruction.way, result1)

        if instruction.push:
            self.emit((result1 << 64) | result0, message, set_index, "handler")
        if instruction.write0:
            context.registers[instruction.dest0] = result0
        if instruction.write1:
            context.registers[instruction.dest1] = result1

        if instruction.end:
            return None
        if instruction.branch == 0:
            return (pc + 1) % CODE_DEPTH
        if instruction.branch == 1:
            return instruction.target
        if instruction.branch == 2:
            return instruction.target if flag0 else (pc + 1) % CODE_DEPTH
        return (instruction.target & 0x1F0) | (result0 & 0xF)


# OUTBOUND ORDER
def must_precede(first, second):
    """For two records in the model's own order, whether every legal order keeps them so."""
    if first.epoch != second.epoch:
        return True
    if first.message == second.message:
        return True
    return first.set == second.set


def order_is_legal(records, observed):
    """Whether an observed outbound sequence is an order that the ordering rules allow.

    Every handler's headers keep program order, handlers of one set keep arrival order,
    and configuration packets and refusals order everything around them. Equal headers
    are matched to the earliest eligible record.
    """
    if len(records) != len(observed):
        return False
    taken = [False] * len(records)
    for header in observed:
        for index, record in enumerate(records):
            if taken[index] or record.header != header:
                continue
            if all(taken[earlier] or not must_precede(records[earlier], record) for earlier in range(index)):
                taken[index] = True
                break
        else:
            return False
    return True


# CLOCK-LEVEL PIECES
class ResetSynchroniser:
    """Two stages with asynchronous clear, then two plain stages."""

    def __init__(self):
        self.pin = 1
        self.capture = self.captured = self.settle = self.settled = None

    def set_pin(self, value):
        self.pin = value
        if not value:
            self.capture = self.captured = 0

    def edge(self):
        """A rising clock edge; returns the reset seen by the domain's flops at this edge."""
        sampled = self.settled
        capture, captured = (1, self.capture) if self.pin else (0, 0)
        self.settle, self.settled = self.captured, self.settle
        self.capture, self.captured = capture, captured
        return sampled

    def rst_n(self, test_mode=False):
        return self.pin if test_mode else self.settled


class Ring:
    """The ring segment, two ranks on the fabric clock."""

    SIDEBAND_MASK = ((1 << (RING_BITS - RING_SIDEBAND_LSB)) - 1) << RING_SIDEBAND_LSB

    def __init__(self):
        self.rank_a = None
        self.rank_b = None

    def edge(self, ring_in, rst_n):
        """A rising fabric_clk edge with the domain's reset as sampled there; returns ring_out."""
        rank_a, rank_b = ring_in, self.rank_a
        if rst_n == 0:
            rank_a = rank_a & ~self.SIDEBAND_MASK
            rank_b = None if rank_b is None else rank_b & ~self.SIDEBAND_MASK
        self.rank_a, self.rank_b = rank_a, rank_b
        return self.rank_b


# COMMAND LINE
def main(arguments):
    if len(arguments) != 2 or arguments[0] not in ("words", "packets"):
        print("usage: ppe_model.py words|packets FILE", file=sys.stderr)
        return 2
    with open(arguments[1]) as source:
        code = assemble(source.read())
    if arguments[0] == "words":
        for address in sorted(code):
            print(f"{address:03x} {code[address]:032x}")
    else:
        for packet in program_packets(code):
            print(f"{packet:032x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
