import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import ppe_model as m  # noqa: E402

ALL_ONES = (1 << 64) - 1


def control(op, condition="zero", rotate=0, lsb=0, msb=63):
    return m.alu_control(op, condition, rotate, lsb, msb)


# SEC-DED
def test_code_places_data_between_check_positions():
    assert m.DATA_POSITIONS[:5] == [3, 5, 6, 7, 9]
    assert len(m.DATA_POSITIONS) == 57


@pytest.mark.parametrize("data, entry", [
    (0, 0),
    (1, 0x8600000000000001),                  # d0 at position 3: c0, c1, parity
    (1 << 4, 0x9200000000000010),             # d4 at position 9: c0, c3, parity
    (1 << 56, 0xFE00000000000000 | 1 << 56),  # d56 at position 63: every check bit, parity clear
])
def test_encode_known_entries(data, entry):
    assert m.secded_encode(data) == entry
    assert m.secded_decode(entry) == (data, False, False)


def test_every_single_error_is_corrected():
    generator = random.Random(7)
    for _ in range(20):
        data = generator.getrandbits(57)
        entry = m.secded_encode(data)
        for position in range(64):
            assert m.secded_decode(entry ^ (1 << position)) == (data, True, False), position


def test_every_double_error_is_detected_and_left_as_stored():
    data = 0x0123456789ABCDE & ((1 << 57) - 1)
    entry = m.secded_encode(data)
    for first in range(64):
        for second in range(first + 1, 64):
            corrupted = entry ^ (1 << first) ^ (1 << second)
            decoded, single, double = m.secded_decode(corrupted)
            assert (single, double) == (False, True), (first, second)
            assert decoded == corrupted & ((1 << 57) - 1)


# ALU
@pytest.mark.parametrize("op, a, b, rotate, lsb, msb, result", [
    ("extract", 0, 0x123456789ABCDEF0, 8, 0, 15, 0xBCDE),
    ("extract", 0, 0x123456789ABCDEF0, 0, 0, 63, 0x123456789ABCDEF0),
    ("extract", 0, ALL_ONES, 0, 9, 8, 0),                      # msb below lsb gives an empty mask
    ("insert", ALL_ONES, 0x5, 60, 4, 7, 0xFFFFFFFFFFFFFF5F),
    ("insert", 0x1234, ALL_ONES, 0, 40, 39, 0x1234),
    ("add", ALL_ONES, 1, 0, 0, 63, 0),
    ("add", 0x10, 0xFF00, 8, 0, 7, 0x10F),
    ("sub", 0, 1, 0, 0, 63, ALL_ONES),
    ("sub", 100, 0x2800, 8, 0, 7, 60),
    ("set_bit", 0, 63, 0, 0, 63, 1 << 63),
    ("set_bit", 1, 0x47, 0, 0, 6, 0x81),                       # F = 71, only F[5:0] = 7 counts
    ("clear_bit", ALL_ONES, 0, 0, 0, 63, ALL_ONES - 1),
    ("clear_bit", 0xF0, 0x4000, 12, 0, 5, 0xE0),
    ("find_first", 0, 1 << 40, 0, 0, 63, 40),
    ("find_first", 0, 0, 0, 0, 63, 64),
    ("find_first", 0, 0xFF, 0, 4, 63, 4),
    ("count", 0, 0xF0F0, 0, 0, 63, 8),
    ("count", 0, ALL_ONES, 0, 0, 63, 64),
    ("count", 0, ALL_ONES, 0, 60, 3, 0),
])
def test_alu_operations(op, a, b, rotate, lsb, msb, result):
    assert m.alu(control(op, "zero", rotate, lsb, msb), a, b)[0] == result


@pytest.mark.parametrize("condition, value, flag", [
    ("zero", 0, True),
    ("zero", 5, False),
    ("nonzero", 5, True),
    ("nonzero", 0, False),
    ("negative", 1 << 63, True),
    ("negative", (1 << 63) - 1, False),
    ("positive", (1 << 63) - 1, True),
    ("positive", ALL_ONES, False),
])
def test_alu_conditions(condition, value, flag):
    assert m.alu(control("extract", condition), 0, value) == (value, flag)


def test_rotate_wraps_low_bits_to_the_top():
    assert m.alu(control("extract", rotate=1), 0, 1)[0] == 1 << 63


# ASSEMBLER
def test_assembler_places_fields_at_their_bits():
    code = m.assemble(" ".join([
        "start: end push branch=field target=0x1f0 dir=write_way way=2",
        "w0=r5 w1=r7 a=r3 b=hdr_high c=status b1=imm imm=0xbeef",
        "op0=count cond0=negative rot0=63 lsb0=1 msb0=62 op1=insert",
    ]))
    word = code[0]
    fields = m.decode_instruction(word)
    assert word >> 127 == 1
    assert (word >> 125) & 3 == 3
    assert (word >> 116) & 0x1FF == 0x1F0
    assert (word >> 114) & 3 == 3 and (word >> 112) & 3 == 2
    assert (word >> 111) & 1 == 1
    assert (word >> 107) & 0xF == 0b1101 and (word >> 103) & 0xF == 0b1111
    assert (word >> 99) & 0xF == 3 and (word >> 95) & 0xF == 9 and (word >> 91) & 0xF == 11
    assert (word >> 90) & 1 == 1 and (word >> 74) & 0xFFFF == 0xBEEF
    assert (word >> 51) & 0x7FFFFF == (7 << 20) | (2 << 18) | (63 << 12) | (1 << 6) | 62
    assert (word >> 28) & 0x7FFFFF == (1 << 20) | 63
    assert word & ((1 << 28) - 1) == 0
    assert fields.source_c == 11 and fields.b1_immediate


def test_assembler_labels_and_org():
    code = m.assemble("""
        .org 0x20
        first: branch=jump target=second
        second:
               end
    """)
    assert sorted(code) == [0x20, 0x21]
    assert m.decode_instruction(code[0x20]).target == 0x21


@pytest.mark.parametrize("text", [
    "w0=hdr_low",                   # not a register
    "op0=multiply",
    "colour=red",
    "a: end\na: end",
    "lsb0=64",
    "imm=0x10000",
    "way=4",
    "jump",
])
def test_assembler_rejects_bad_input(text):
    with pytest.raises(m.ModelError):
        m.assemble(text)


# HANDLER PROGRAM
PROGRAM = """
    # unconfigured types answer with type 0x20 and the header's low half
    .org 0
    error:  b=hdr_low c=hdr_high b1=imm imm=0x20 op1=insert rot1=6 lsb1=58 msb1=63 push end

    # read shared: add the source node to the sharers and answer with type 0x21 and the entry
    .org 0x10
    shared: dir=read b=hdr_high op0=extract rot0=53 msb0=4 w0=r1
            b=status op0=extract msb0=0 cond0=nonzero branch=flag target=hit c=r1 b1=imm imm=32 op1=add w1=r3
            b=hdr_low op0=extract rot0=16 msb0=27 w0=r2
            a=r2 b=imm imm=1 op0=insert rot0=36 lsb0=28 msb0=31 w0=r2 branch=jump target=join
    hit:    b=entry op0=extract w0=r2
    join:   c=r2 b=r3 op1=set_bit w1=r2 dir=write
            b=r2 c=hdr_high b1=imm imm=0x21 op1=insert rot1=6 lsb1=58 msb1=63 push end
"""

READ_SHARED = 1
ADDRESS = (0x0ABCDEF << 16) | (0x5A << 8) | (2 << 6)


def configured_engine():
    engine = m.Engine()
    code = m.assemble(PROGRAM)
    packets = m.program_packets(code, {READ_SHARED: 0x10}) + [m.control_packet(True)]
    assert engine.run(packets) == []
    return engine


def test_handler_end_to_end():
    engine = configured_engine()
    first = m.make_header(READ_SHARED, source=3, destination=9, transaction=0x77, address=ADDRESS)
    entry_miss = 0x0ABCDEF | (1 << 28) | (1 << 35)
    reply_high = (0x21 << 58) | ((first >> 64) & ((1 << 58) - 1))
    assert engine.receive(first) == [(reply_high << 64) | entry_miss]

    assert engine.receive(m.entry_read_packet(0x5A, 0)) == [
        (0x3D << 122) | (0x5A << 72) | m.secded_encode(entry_miss)]

    second = m.make_header(READ_SHARED, source=5, address=ADDRESS)
    stored = m.secded_encode(entry_miss)
    reply = engine.receive(second)
    assert reply == [(((0x21 << 58) | ((second >> 64) & ((1 << 58) - 1))) << 64) | stored | (1 << 37)]
    assert engine.directory.raw_read(0x5A, 0) == m.secded_encode(entry_miss | (1 << 37))
    assert engine.contexts[0].status == 1 | (1 << 5)


def test_miss_in_a_full_set_picks_the_way_from_the_tag():
    engine = configured_engine()
    for way in range(4):
        engine.receive(m.entry_write_packet(0x5A, way, m.secded_encode((1 << 28) | way)))
    request = m.make_header(READ_SHARED, source=1, address=ADDRESS)    # tag ends in binary 11
    engine.receive(request)
    assert engine.contexts[0].status & 0x1FF == (0xF << 5) | (3 << 1)


def test_unconfigured_type_starts_at_address_zero():
    engine = configured_engine()
    message = m.make_header(0x30, source=2, address=ADDRESS)
    assert engine.receive(message) == [(0x20 << 122) | (message & ((1 << 122) - 1))]


def test_dispatch_entry_can_be_invalidated():
    engine = configured_engine()
    engine.receive(m.dispatch_packet(READ_SHARED, 0x10, valid=False))
    message = m.make_header(READ_SHARED, address=ADDRESS)
    assert engine.receive(message) == [(0x20 << 122) | (message & ((1 << 122) - 1))]


# BRANCHES
def run_words(text, header=0, start=0):
    engine = m.Engine()
    engine.run(m.program_packets(m.assemble(text), {1: start}) + [m.control_packet(True)])
    return engine.receive(m.make_header(1) | header)


def both(value):
    return (value << 64) | value


def test_flag_branch_taken_and_not_taken():
    text = """
        b=imm imm={value} op0=extract cond0=zero branch=flag target=taken
        b=imm imm=1 op0=extract push end
        taken: b=imm imm=2 op0=extract push end
    """
    assert run_words(text.format(value=0)) == [both(2)]
    assert run_words(text.format(value=9)) == [both(1)]


def test_sixteen_way_branch_uses_the_low_bits_of_alu0():
    text = "b=hdr_low op0=extract msb0=3 c=zero b1=imm imm=5 op1=extract branch=field target=0x40\n"
    text += "".join(f".org {0x40 + index}\nb=imm imm={100 + index} op0=extract push end\n" for index in range(16))
    assert run_words(text, header=0xB) == [both(111)]
    assert run_words(text, header=0x0) == [both(100)]


def test_pc_wraps_and_end_ignores_the_branch():
    text = """
        .org 511
        b=imm imm=5 op0=extract w0=r0
        .org 0
        a=r0 b=imm imm=1 op0=add push end branch=jump target=511
    """
    assert run_words(text, start=511) == [(1 << 64) | 6]


def test_both_results_to_one_register_keep_alu1():
    text = """
        b=imm imm=3 op0=extract c=zero b1=imm op1=count w0=r4 w1=r4
        b=r4 op0=extract push end
    """
    assert run_words(text) == [both(2)]


def test_operand_sources_on_read_port_2():
    sources = ["hdr_low", "hdr_high", "context", "imm", "zero"]
    text = "".join(f"c={source} imm=0x4321 op1=insert lsb1=1 msb1=0 b=zero push\n" for source in sources)
    header = 0xABCD
    out = run_words(text + "end\n", header=header)
    assert out == [header << 64, (m.make_header(1) >> 64) << 64, 0, 0x4321 << 64, 0]


def test_undefined_register_read_is_an_error():
    with pytest.raises(m.ModelError):
        run_words("b=r6 op0=extract push end")


def test_runaway_handler_is_an_error():
    with pytest.raises(m.ModelError):
        run_words("loop: branch=jump target=loop")


# ENABLE BIT AND REFUSALS
def test_messages_before_enable_are_refused_in_order():
    engine = m.Engine()
    code = m.assemble(PROGRAM)
    early = m.make_header(READ_SHARED, source=4, transaction=0x99, address=ADDRESS) | (0x3 << 62)
    refused = (0x3E << 122) | (early & ((1 << 122) - 1) & ~(0x3F << 56)) | (READ_SHARED << 56)
    out = engine.run([early] + m.program_packets(code, {READ_SHARED: 0x10}) + [early, m.control_packet(True)])
    assert out == [refused, refused]
    assert [record.kind for record in engine.outbound] == ["refused", "refused"]
    assert len(engine.receive(early)) == 1
    assert engine.outbound[-1].kind == "handler"


def test_refused_header_keeps_every_other_field():
    body = random.Random(3).getrandbits(122)
    header = (0x2A << 122) | body
    refused = m.refused_header(header)
    assert refused >> 122 == 0x3E
    assert (refused >> 56) & 0x3F == 0x2A
    assert refused & ((1 << 122) - 1) & ~(0x3F << 56) == body & ~(0x3F << 56)


def test_disable_then_refuse():
    engine = configured_engine()
    engine.receive(m.control_packet(False))
    message = m.make_header(READ_SHARED, address=ADDRESS)
    assert engine.receive(message) == [m.refused_header(message)]


# RAW ENTRIES
def test_raw_entry_write_and_read_back_with_a_bad_check_field():
    engine = m.Engine()
    value = 0x7F00_0000_1234_5678
    assert engine.receive(m.entry_write_packet(0xC3, 2, value)) == []
    answer = engine.receive(m.entry_read_packet(0xC3, 2))
    assert answer == [(0x3D << 122) | (0xC3 << 72) | (2 << 64) | value]
    assert engine.outbound[-1].kind == "raw_entry"


def test_directory_read_reports_corrected_and_double_errors():
    engine = configured_engine()
    tag = (ADDRESS >> 16) & ((1 << 28) - 1)
    good = m.secded_encode(tag | (2 << 28))
    engine.receive(m.entry_write_packet(0x5A, 1, good ^ (1 << 5)))          # single, in the hitting way
    engine.receive(m.entry_write_packet(0x5A, 3, m.secded_encode(7 << 28) ^ 0b11))   # double
    engine.receive(m.make_header(READ_SHARED, source=2, address=ADDRESS))
    context = engine.contexts[0]
    assert context.status & 0x1FF == 1 | (1 << 1) | (1 << 3) | (1 << 4) | (1 << 6) | (1 << 8)
    assert context.entry == good


def test_corrected_check_bit_error_keeps_the_stored_check_field():
    directory = m.Directory()
    directory.sweep()
    good = m.secded_encode(0x1234 | (1 << 28))
    directory.raw_write(0, 0, good ^ (1 << 60))
    entry, status = directory.lookup(0, 0x1234)
    assert entry == good ^ (1 << 60)
    assert status & 0b1001 == 0b1001


def test_raw_write_seen_by_later_directory_reads():
    engine = configured_engine()
    tag = (ADDRESS >> 16) & ((1 << 28) - 1)
    engine.receive(m.entry_write_packet(0x5A, 2, m.secded_encode(tag | (1 << 28) | (1 << 40))))
    out = engine.receive(m.make_header(READ_SHARED, source=1, address=ADDRESS))
    assert out[0] & ((1 << 57) - 1) == tag | (1 << 28) | (1 << 40) | (1 << 33)
    assert (engine.contexts[0].status >> 1) & 3 == 2


# RESET
def test_core_reset_keeps_microcode_and_clears_the_rest():
    engine = configured_engine()
    engine.receive(m.make_header(READ_SHARED, source=3, address=ADDRESS))
    engine.reset()
    assert engine.directory.raw_read(0x5A, 0) == 0
    message = m.make_header(READ_SHARED, address=ADDRESS)
    assert engine.receive(message) == [m.refused_header(message)]
    engine.receive(m.control_packet(True))
    assert engine.receive(message) == [(0x20 << 122) | (message & ((1 << 122) - 1))]
    assert engine.contexts[0].registers == [None] * 8


def test_code_high_without_code_low_since_reset_is_undefined():
    engine = m.Engine()
    word = m.assemble("b=imm imm=9 op0=extract push end")[0]
    low, high = m.code_packets(0, word)
    engine.receive(low)
    engine.reset()
    engine.receive(high)
    engine.receive(m.dispatch_packet(1, 0))
    engine.receive(m.control_packet(True))
    with pytest.raises(m.ModelError):
        engine.receive(m.make_header(1))


def test_unused_configuration_operations_have_no_effect():
    engine = configured_engine()
    before = (list(engine.code), list(engine.dispatch), engine.enable)
    for operation in range(6, 16):
        assert engine.receive(m.config_packet(operation, ALL_ONES)) == []
    assert (list(engine.code), list(engine.dispatch), engine.enable) == before


# OUTBOUND ORDER
def two_set_records():
    engine = configured_engine()
    other = ADDRESS ^ (1 << 8)
    engine.run([
        m.make_header(READ_SHARED, source=1, address=ADDRESS),
        m.make_header(READ_SHARED, source=2, address=other),
        m.make_header(READ_SHARED, source=3, address=ADDRESS),
        m.entry_read_packet(0, 0),
        m.make_header(READ_SHARED, source=4, address=other),
    ])
    return engine.outbound


def test_other_sets_may_interleave():
    records = two_set_records()
    headers = [record.header for record in records]
    assert m.order_is_legal(records, headers)
    assert m.order_is_legal(records, [headers[1], headers[0], headers[2], headers[3], headers[4]])
    assert m.order_is_legal(records, [headers[0], headers[2], headers[1], headers[3], headers[4]])


def test_one_set_keeps_arrival_order_and_barriers_hold():
    records = two_set_records()
    headers = [record.header for record in records]
    assert not m.order_is_legal(records, [headers[2], headers[1], headers[0], headers[3], headers[4]])
    assert not m.order_is_legal(records, [headers[0], headers[1], headers[3], headers[2], headers[4]])
    assert not m.order_is_legal(records, [headers[0], headers[1], headers[2], headers[4], headers[3]])
    assert not m.order_is_legal(records, headers[:-1])


# RESET SYNCHRONISER AND RING
def test_reset_edges():
    sync = m.ResetSynchroniser()
    for _ in range(4):
        sync.edge()
    assert sync.rst_n() == 1

    sync.set_pin(0)
    seen = [sync.edge() for _ in range(8)]
    assert seen[:3] == [1, 1, 0]                   # flops take reset from the 3rd edge
    assert sync.rst_n() == 0

    sync.set_pin(1)
    seen = [sync.edge() for _ in range(5)]
    assert seen == [0, 0, 0, 0, 1]                 # the 4th edge is the last in reset
    assert sync.rst_n() == 1
    assert sync.rst_n(test_mode=True) == sync.pin


def test_short_pulse_still_resets():
    sync = m.ResetSynchroniser()
    for _ in range(4):
        sync.edge()
    sync.set_pin(0)
    sync.set_pin(1)
    assert [sync.edge() for _ in range(6)].count(0) >= 1


def test_ring_delay_and_sideband_reset():
    sync = m.ResetSynchroniser()
    ring = m.Ring()
    sideband = 0x5A5A << 512

    def word(index):
        return sideband | index

    outputs = []
    for edge in range(1, 5):
        outputs.append(ring.edge(word(edge), sync.edge()))
    assert outputs[2] == word(2)                   # sampled at edge n, out after edge n + 1

    sync.set_pin(0)                                # falls after edge 4
    fall = []
    for edge in range(1, 8):
        fall.append(ring.edge(word(100 + edge), sync.edge()))
    assert fall[1] == word(101)                    # sampled at the 1st edge after the fall, carried
    assert fall[2] == 102                          # 3rd edge: sideband zero, data bits flow
    assert all(value >> 512 == 0 for value in fall[2:])

    sync.set_pin(1)
    rise = []
    for edge in range(1, 9):
        rise.append(ring.edge(word(200 + edge), sync.edge()))
    assert rise[4] == 204                          # sampled at the 4th edge after the rise, not carried
    assert rise[5] == word(205)                    # sampled at the 5th, out after the 6th
