"""Remap model tests."""

import random

import pytest

from remap_model import (
    ACCESS_REFUSED,
    ADDRESS_ERROR,
    CONFIG_ERROR,
    COUNTER_MAX,
    Engine,
    HotTracker,
    MEDIA_READ,
    MEDIA_WRITE,
    MediaDevice,
    OPCODE_ERROR,
    OP_CONFIG,
    OP_READ,
    OP_RESERVED,
    OP_WRITE,
    ProtocolError,
    REGIONS,
    RENORMALIZE_STEP,
    SHIFT_REFUSED,
    SPACE_COUNTER,
    SPACE_GLOBAL,
    SPACE_STATUS,
    SPACE_TABLE,
    STATUS_COLD,
    STATUS_COLD_COUNT,
    STATUS_FLAGS,
    STATUS_HOT,
    STATUS_HOT_COUNT,
    STATUS_SWAP_COUNT,
    STATUS_SWAP_PAIR,
    STATUS_SWAP_STATE,
    SWAP_ABANDONED,
    config_address,
    line_address,
    request_word,
)


def configure(engine, shift=None, threshold=None, enable=None):
    if shift is not None:
        engine.config_write(SPACE_GLOBAL, 0, shift)
    if threshold is not None:
        engine.config_write(SPACE_GLOBAL, 1, threshold)
    if enable is not None:
        engine.config_write(SPACE_GLOBAL, 2, enable)


def status(engine, index, channel=0):
    return engine.config_read(SPACE_STATUS, index, channel).data


def global_status(engine):
    return engine.config_read(SPACE_GLOBAL, 3).data


def hot_writes(engine, region, count, channel=0, offset=0):
    for number in range(count):
        engine.write(line_address(channel, region, offset, engine.shift), 0x1000 + number)


# address split and media line
def test_identity_table_and_media_line():
    engine = Engine()
    address = line_address(2, 37, 5, 4)
    engine.write(address, 1234)
    command = engine.channels[2].commands[-1]
    assert command.op == MEDIA_WRITE
    assert command.line == (37 << 4) | 5
    assert engine.read(address).data == 1234
    assert engine.channels[2].counters[37] == 1


def test_media_line_follows_region_shift():
    engine = Engine()
    configure(engine, shift=7)
    engine.write(line_address(1, 3, 100, 7), 9)
    assert engine.channels[1].commands[-1].line == (3 << 7) | 100


# data across swaps
@pytest.mark.parametrize("seed", range(6))
def test_data_follows_logical_lines_across_swaps(seed):
    generator = random.Random(seed)
    engine = Engine()
    shift = 6
    configure(engine, shift=shift, threshold=3, enable=1)
    shadow = {}
    regions = [0, 1, 2, 5]
    value = 1

    for step in range(1500):
        choice = generator.random()
        channel = generator.randrange(2)
        region = generator.choice(regions)
        offset = generator.randrange(1 << shift)
        address = line_address(channel, region, offset, shift)
        if choice < 0.45:
            engine.write(address, value)
            shadow[address] = value
            value += 1
        elif choice < 0.9:
            expected = shadow.get(address)
            data = engine.read(address).data
            if expected is not None:
                assert data == expected, f"step {step}"
        elif choice < 0.95:
            engine.idle(finish=False)
        else:
            engine.advance(channel, generator.randrange(1, 3))

    engine.idle()
    for address, expected in shadow.items():
        assert engine.read(address).data == expected
    assert sum(channel.swap_count for channel in engine.channels) > 0


def test_data_of_untouched_lines_moves_with_swap():
    engine = Engine()
    configure(engine, shift=5, threshold=4, enable=1)
    before = {offset: engine.read(line_address(0, 9, offset, 5)).data for offset in range(32)}
    other = {offset: engine.read(line_address(0, 0, offset, 5)).data for offset in range(32)}

    hot_writes(engine, 9, 4, offset=31)
    before[31] = 0x1003
    engine.idle()

    assert engine.channels[0].completed_swaps == [(9, 0, 9, 0)]
    assert engine.channels[0].table[9] == 0
    assert engine.channels[0].table[0] == 9
    for offset in range(32):
        assert engine.read(line_address(0, 9, offset, 5)).data == before[offset]
        assert engine.read(line_address(0, 0, offset, 5)).data == other[offset]


# overlay resolution
def test_overlay_below_inside_above():
    engine = Engine()
    shift = 6
    configure(engine, shift=shift, threshold=2, enable=1)
    hot_writes(engine, 4, 2)
    engine.idle(finish=False)
    channel = engine.channels[0]
    assert channel.swap is not None and channel.swap.a == 4 and channel.swap.b == 0
    engine.advance(0)
    assert status(engine, STATUS_SWAP_STATE) == 1 | (1 << 16)

    # below the active chunk goes to the new region
    engine.write(line_address(0, 4, 3, shift), 77)
    assert channel.commands[-1].line == (0 << shift) | 3

    # above goes to the old region
    engine.write(line_address(0, 4, 50, shift), 78)
    assert channel.commands[-1].line == (4 << shift) | 50

    # inside waits for the chunk, then goes to the new region
    engine.write(line_address(0, 0, 20, shift), 79)
    assert status(engine, STATUS_SWAP_STATE) == 1 | (2 << 16)
    assert channel.commands[-1].line == (4 << shift) | 20
    assert channel.commands[-1].source == "host"
    assert all(command.source == "swap" for command in channel.commands[-65:-1])

    engine.idle()
    assert engine.read(line_address(0, 4, 3, shift)).data == 77
    assert engine.read(line_address(0, 4, 50, shift)).data == 78
    assert engine.read(line_address(0, 0, 20, shift)).data == 79
    assert channel.table[4] == 0 and channel.table[0] == 4


def test_request_inside_last_chunk_sees_table_update():
    engine = Engine()
    configure(engine, shift=5, threshold=1, enable=1)
    hot_writes(engine, 3, 1)
    engine.idle(finish=False)
    engine.advance(0)
    engine.write(line_address(0, 3, 17, 5), 55)
    channel = engine.channels[0]
    assert channel.swap is None
    assert channel.swap_count == 1
    assert channel.commands[-1].line == (0 << 5) | 17


def test_swap_reads_follow_earlier_host_commands():
    engine = Engine()
    configure(engine, shift=4, threshold=1, enable=1)
    hot_writes(engine, 6, 1, offset=2)
    engine.idle()
    commands = engine.channels[0].commands
    host_index = max(index for index, command in enumerate(commands) if command.source == "host")
    first_swap = min(index for index, command in enumerate(commands) if command.source == "swap")
    assert host_index < first_swap
    swap_commands = [command for command in commands if command.source == "swap"]
    assert [command.op for command in swap_commands] == [MEDIA_READ] * 32 + [MEDIA_WRITE] * 32
    assert engine.channels[0].counters[6] == 1 + 16
    assert engine.channels[0].counters[0] == 16


# hot tracker
def test_hot_tracker_fills_lowest_empty_slot():
    tracker = HotTracker()
    for region in (10, 11, 12):
        tracker.record(region, region)
    assert [slot[0] for slot in tracker.slots[:3]] == [10, 11, 12]
    assert tracker.slots[3] is None
    tracker.record(11, 11)
    assert tracker.hot() == (11, 11, 2)


def test_hot_tracker_decrements_when_full():
    tracker = HotTracker()
    for region, count in ((1, 3), (2, 1), (3, 2), (4, 1)):
        for _ in range(count):
            tracker.record(region, region)

    tracker.record(5, 5)
    assert tracker.slots[0] == [1, 1, 2]
    assert tracker.slots[1] is None
    assert tracker.slots[2] == [3, 3, 1]
    assert tracker.slots[3] is None

    tracker.record(6, 6)
    assert tracker.slots[1] == [6, 6, 1]


def test_hot_tracker_tie_takes_lowest_slot():
    tracker = HotTracker()
    tracker.record(8, 8)
    tracker.record(9, 9)
    tracker.record(9, 9)
    tracker.record(8, 8)
    assert tracker.hot() == (8, 8, 2)


def test_hot_tracker_saturates():
    tracker = HotTracker()
    tracker.record(1, 1)
    tracker.slots[0][2] = COUNTER_MAX
    tracker.record(1, 1)
    assert tracker.hot() == (1, 1, COUNTER_MAX)


def test_hot_tracker_ignores_swap_writes():
    engine = Engine()
    configure(engine, shift=4, threshold=1, enable=1)
    hot_writes(engine, 2, 1)
    engine.idle()
    assert engine.channels[0].swap_count == 1
    assert status(engine, STATUS_HOT) == 0
    engine.idle()
    assert engine.channels[0].swap_count == 1


# swap choice
def test_swap_needs_enable():
    engine = Engine()
    configure(engine, threshold=1)
    hot_writes(engine, 2, 5)
    engine.idle()
    assert engine.channels[0].swap_count == 0
    assert status(engine, STATUS_HOT) == 2 | (2 << 16) | (1 << 31)
    assert status(engine, STATUS_HOT_COUNT) == 5


def test_swap_needs_threshold():
    engine = Engine()
    configure(engine, threshold=5, enable=1)
    hot_writes(engine, 2, 4)
    engine.idle()
    assert engine.channels[0].swap_count == 0
    hot_writes(engine, 2, 1)
    engine.idle()
    assert engine.channels[0].swap_count == 1
    assert status(engine, STATUS_SWAP_PAIR) == 2 | (0 << 16)


def test_threshold_zero_swaps_after_one_write():
    engine = Engine()
    configure(engine, threshold=0, enable=1)
    engine.idle()
    assert engine.channels[0].swap_count == 0
    hot_writes(engine, 7, 1)
    engine.idle()
    assert engine.channels[0].swap_count == 1


def test_swap_needs_valid_cold_result():
    engine = Engine()
    configure(engine, threshold=1, enable=1)
    hot_writes(engine, 2, 1)
    assert not engine.decide(0)
    engine.sweep(0)
    assert engine.decide(0)


def test_no_swap_when_hot_region_is_coldest():
    engine = Engine()
    for physical in range(1, REGIONS):
        engine.config_write(SPACE_COUNTER, physical, 100)
    configure(engine, threshold=1, enable=1)
    hot_writes(engine, 0, 3)
    engine.idle()
    assert engine.channels[0].swap_count == 0
    assert status(engine, STATUS_COLD) == 0 | (1 << 31)


def test_no_swap_when_cold_count_not_below_hot():
    engine = Engine()
    for physical in range(REGIONS):
        engine.config_write(SPACE_COUNTER, physical, 3 if physical != 7 else 0)
    configure(engine, threshold=1, enable=1)
    hot_writes(engine, 7, 3)
    engine.idle()
    assert status(engine, STATUS_COLD) == 0 | (1 << 31)
    assert status(engine, STATUS_COLD_COUNT) == 3
    assert engine.channels[0].swap_count == 0

    hot_writes(engine, 7, 1)
    engine.idle()
    assert engine.channels[0].completed_swaps == [(7, 0, 7, 0)]


def test_cold_tie_takes_lowest_physical_and_table_sweep_lowest_logical():
    engine = Engine()
    engine.config_write(SPACE_COUNTER, 0, 5)
    engine.config_write(SPACE_TABLE, 0, 3)
    engine.config_write(SPACE_TABLE, 3, 0)
    configure(engine, threshold=1, enable=1)
    hot_writes(engine, 9, 1)
    engine.idle()
    assert engine.channels[0].completed_swaps == [(9, 1, 9, 1)]

    configure(engine, enable=0)
    engine.config_write(SPACE_COUNTER, 1, 5)
    engine.config_write(SPACE_COUNTER, 2, 5)
    configure(engine, enable=1)
    hot_writes(engine, 1, 1)
    engine.idle()
    assert engine.channels[0].completed_swaps[-1] == (1, 0, 9, 3)


def test_table_sweep_takes_lowest_logical_region():
    engine = Engine()
    engine.config_write(SPACE_TABLE, 5, 0)
    configure(engine, threshold=1, enable=1)
    hot_writes(engine, 9, 1)
    engine.idle()
    assert engine.channels[0].completed_swaps == [(9, 0, 9, 0)]
    assert engine.channels[0].table[5] == 0


def test_swap_abandoned_without_logical_region():
    engine = Engine()
    engine.config_write(SPACE_TABLE, 0, 1)
    configure(engine, threshold=1, enable=1)
    hot_writes(engine, 5, 1)
    engine.idle()
    channel = engine.channels[0]
    assert channel.swap_count == 0
    assert channel.abandoned_swaps == 1
    assert status(engine, STATUS_FLAGS) & SWAP_ABANDONED
    assert status(engine, STATUS_HOT) == 0
    engine.config_write(SPACE_STATUS, STATUS_FLAGS, SWAP_ABANDONED)
    assert status(engine, STATUS_FLAGS) == 0


def test_channels_swap_independently():
    engine = Engine()
    configure(engine, threshold=2, enable=1)
    hot_writes(engine, 4, 2, channel=3)
    hot_writes(engine, 4, 1, channel=1)
    engine.idle()
    assert [channel.swap_count for channel in engine.channels] == [0, 0, 0, 1]


# access rules
@pytest.mark.parametrize(
    "address",
    [
        config_address(SPACE_GLOBAL, 0) | (1 << 16),
        config_address(SPACE_GLOBAL, 0, channel=2),
        config_address(SPACE_GLOBAL, 5),
        config_address(SPACE_STATUS, 8, channel=1),
    ],
)
def test_refused_config_read(address):
    engine = Engine()
    response = engine.request(request_word(OP_CONFIG, address), tag=7)
    assert response.refused and response.data == 0 and response.tag == 7
    assert global_status(engine) & CONFIG_ERROR


@pytest.mark.parametrize(
    "address",
    [
        config_address(SPACE_GLOBAL, 4, write=True),
        config_address(SPACE_STATUS, STATUS_SWAP_COUNT, write=True),
        config_address(SPACE_TABLE, 1, write=True) | (1 << 20),
    ],
)
def test_refused_config_write(address):
    engine = Engine()
    engine.request(request_word(OP_CONFIG, address), data=5)
    assert global_status(engine) & CONFIG_ERROR
    assert engine.channels[0].table[1] == 1
    assert engine.channels[0].swap_count == 0


def test_config_with_reserved_request_bits_is_refused():
    engine = Engine()
    response = engine.request(request_word(OP_CONFIG, config_address(SPACE_GLOBAL, 4), reserved=1))
    assert response.refused
    assert global_status(engine) & CONFIG_ERROR


def test_status_bits_clear_on_write_one():
    engine = Engine()
    engine.request(request_word(OP_RESERVED, 0))
    engine.read(1 << 31)
    assert global_status(engine) == OPCODE_ERROR | ADDRESS_ERROR
    engine.config_write(SPACE_GLOBAL, 3, OPCODE_ERROR)
    assert global_status(engine) == ADDRESS_ERROR


def test_address_errors():
    engine = Engine()
    response = engine.read(1 << 31, tag=3)
    assert response.data == 0 and response.tag == 3
    engine.write(1 << 31, 5)
    assert all(not channel.commands for channel in engine.channels)
    response = engine.request(request_word(OP_READ, 0, reserved=2))
    assert response.data == 0
    assert global_status(engine) == ADDRESS_ERROR


def test_reserved_opcode_returns_nothing():
    engine = Engine()
    assert engine.request(request_word(OP_RESERVED, 4), tag=1) is None
    assert engine.returns == []
    assert global_status(engine) == OPCODE_ERROR


def test_read_order_return_with_tags():
    engine = Engine()
    engine.write(line_address(0, 1, 0, 4), 11)
    engine.write(line_address(3, 1, 0, 4), 33)
    engine.read(line_address(3, 1, 0, 4), tag=5)
    engine.config_read(SPACE_GLOBAL, 4, tag=6)
    engine.read(line_address(0, 1, 0, 4), tag=7)
    assert [(response.tag, response.data) for response in engine.returns] == [(5, 33), (6, 16), (7, 11)]


def test_global_registers_read_back():
    engine = Engine()
    assert [engine.config_read(SPACE_GLOBAL, index).data for index in range(5)] == [4, 4096, 0, 0, 16]
    configure(engine, threshold=12, enable=3)
    assert engine.config_read(SPACE_GLOBAL, 1).data == 12
    assert engine.config_read(SPACE_GLOBAL, 2).data == 1


def test_counter_read_includes_earlier_writes():
    engine = Engine()
    hot_writes(engine, 12, 3, channel=2)
    assert engine.config_read(SPACE_COUNTER, 12, channel=2).data == 3
    assert engine.config_read(SPACE_COUNTER, 12, channel=1).data == 0


# region_shift rule
def test_region_shift_accepted_after_reset():
    engine = Engine()
    configure(engine, shift=19)
    assert engine.shift == 19
    assert global_status(engine) & SHIFT_REFUSED == 0


@pytest.mark.parametrize("value", [3, 20, 36])
def test_region_shift_out_of_range_refused(value):
    engine = Engine()
    configure(engine, shift=value)
    assert engine.shift == 4
    assert global_status(engine) & SHIFT_REFUSED


def test_region_shift_refused_while_enabled():
    engine = Engine()
    configure(engine, enable=1)
    configure(engine, shift=6)
    assert engine.shift == 4
    assert global_status(engine) & SHIFT_REFUSED


def test_region_shift_refused_after_swap():
    engine = Engine()
    configure(engine, threshold=1, enable=1)
    hot_writes(engine, 2, 1, channel=1)
    engine.idle()
    configure(engine, enable=0)
    configure(engine, shift=6)
    assert engine.shift == 4
    assert global_status(engine) & SHIFT_REFUSED


def test_region_shift_refused_while_swap_active():
    engine = Engine()
    configure(engine, shift=6, threshold=1, enable=1)
    hot_writes(engine, 2, 1)
    engine.idle(finish=False)
    configure(engine, enable=0)
    configure(engine, shift=5)
    assert engine.shift == 6
    assert global_status(engine) & SHIFT_REFUSED


def test_region_shift_refused_after_table_write():
    engine = Engine()
    engine.config_write(SPACE_TABLE, 5, 5, channel=3)
    configure(engine, shift=6)
    assert engine.shift == 4
    assert global_status(engine) & SHIFT_REFUSED


def test_region_shift_allowed_after_counter_write_and_reset():
    engine = Engine()
    engine.config_write(SPACE_COUNTER, 5, 9)
    configure(engine, shift=6)
    assert engine.shift == 6
    engine.config_write(SPACE_TABLE, 5, 5)
    engine.reset()
    configure(engine, shift=8)
    assert engine.shift == 8


# renormalization
def test_counter_saturates():
    engine = Engine()
    engine.config_write(SPACE_COUNTER, 3, COUNTER_MAX - 1)
    hot_writes(engine, 3, 3)
    assert engine.config_read(SPACE_COUNTER, 3).data == COUNTER_MAX


def test_renormalization_follows_sweep_at_half_range():
    engine = Engine()
    for physical in range(REGIONS):
        engine.config_write(SPACE_COUNTER, physical, RENORMALIZE_STEP + 10 + physical)
    engine.config_write(SPACE_COUNTER, 6, COUNTER_MAX)
    hot_writes(engine, 6, 1)

    engine.sweep(0)
    assert status(engine, STATUS_COLD_COUNT) == RENORMALIZE_STEP + 10
    assert engine.config_read(SPACE_COUNTER, 1).data == RENORMALIZE_STEP + 11

    engine.sweep(0)
    assert status(engine, STATUS_COLD) == 0 | (1 << 31)
    assert status(engine, STATUS_COLD_COUNT) == 10
    assert engine.config_read(SPACE_COUNTER, 1).data == 11
    assert engine.config_read(SPACE_COUNTER, 6).data == RENORMALIZE_STEP - 1

    engine.sweep(0)
    assert engine.config_read(SPACE_COUNTER, 1).data == 11


def test_renormalization_keeps_swap_choice():
    engine = Engine()
    for physical in range(REGIONS):
        engine.config_write(SPACE_COUNTER, physical, RENORMALIZE_STEP + 50)
    engine.config_write(SPACE_COUNTER, 20, RENORMALIZE_STEP + 4)
    engine.config_write(SPACE_COUNTER, 30, COUNTER_MAX - 2)
    configure(engine, threshold=3, enable=1)
    hot_writes(engine, 30, 3)
    engine.idle()
    channel = engine.channels[0]
    assert channel.completed_swaps == [(30, 20, 30, 20)]
    assert channel.counters[20] == 4 + 16
    assert channel.counters[30] == RENORMALIZE_STEP - 1 + 16


def test_counter_write_cancels_pending_renormalization():
    engine = Engine()
    for physical in range(REGIONS):
        engine.config_write(SPACE_COUNTER, physical, RENORMALIZE_STEP)
    engine.sweep(0)
    assert engine.channels[0].renormalize_pending
    engine.config_write(SPACE_COUNTER, 9, 2)
    engine.sweep(0)
    assert engine.config_read(SPACE_COUNTER, 9).data == 2
    assert engine.config_read(SPACE_COUNTER, 8).data == RENORMALIZE_STEP


# second review cases
def test_table_and_counters_refused_while_swap_active():
    engine = Engine()
    configure(engine, shift=6, threshold=1, enable=1)
    hot_writes(engine, 2, 1)

    response = engine.config_read(SPACE_TABLE, 2)
    assert response.refused and response.data == 0
    assert status(engine, STATUS_FLAGS) & ACCESS_REFUSED
    engine.config_write(SPACE_STATUS, STATUS_FLAGS, ACCESS_REFUSED)

    engine.idle(finish=False)
    configure(engine, enable=0)
    assert status(engine, STATUS_SWAP_STATE) & 1
    for space in (SPACE_TABLE, SPACE_COUNTER):
        response = engine.config_read(space, 2)
        assert response.refused and response.data == 0
    engine.config_write(SPACE_TABLE, 2, 2)
    engine.config_write(SPACE_COUNTER, 2, 0)
    assert status(engine, STATUS_FLAGS) == ACCESS_REFUSED

    engine.advance(0, 4)
    assert status(engine, STATUS_SWAP_STATE) == 0
    response = engine.config_read(SPACE_TABLE, 2)
    assert not response.refused and response.data == 0
    assert engine.config_read(SPACE_TABLE, 0).data == 2
    assert engine.config_read(SPACE_COUNTER, 2).data == 1 + 64
    assert engine.channels[1].flags == 0


def test_table_or_counter_write_clears_trackers():
    for space in (SPACE_TABLE, SPACE_COUNTER):
        engine = Engine()
        configure(engine, threshold=3)
        hot_writes(engine, 8, 3)
        engine.idle()
        assert status(engine, STATUS_HOT) & (1 << 31)
        assert status(engine, STATUS_COLD) & (1 << 31)

        engine.config_write(space, 40, 40)
        assert status(engine, STATUS_HOT) == 0
        assert status(engine, STATUS_COLD) == 0
        configure(engine, enable=1)
        assert not engine.decide(0)
        engine.idle()
        assert engine.channels[0].swap_count == 0


def test_requests_after_config_write_see_it():
    engine = Engine()
    engine.write(line_address(0, 1, 3, 4), 100)
    engine.write(line_address(0, 2, 3, 4), 200)
    engine.config_write(SPACE_TABLE, 1, 2)
    engine.config_write(SPACE_TABLE, 2, 1)
    assert engine.read(line_address(0, 1, 3, 4)).data == 200
    assert engine.read(line_address(0, 2, 3, 4)).data == 100

    engine = Engine()
    configure(engine, shift=9)
    engine.write(line_address(0, 1, 300, 9), 5)
    assert engine.channels[0].commands[-1].line == (1 << 9) | 300

    engine = Engine()
    configure(engine, threshold=10, enable=1)
    hot_writes(engine, 3, 2)
    configure(engine, threshold=2)
    engine.idle()
    assert engine.channels[0].swap_count == 1


def test_media_command_spacing():
    assert Engine.issue_schedule([MEDIA_READ, MEDIA_READ, MEDIA_WRITE, MEDIA_WRITE]) == [0, 2, 3, 5]
    assert Engine.issue_schedule([MEDIA_READ, MEDIA_WRITE, MEDIA_READ, MEDIA_WRITE]) == [0, 1, 2, 3]
    assert Engine.issue_schedule([MEDIA_WRITE, MEDIA_READ, MEDIA_READ]) == [0, 1, 3]

    device = MediaDevice()
    device.edge((MEDIA_READ, 1))
    device.edge()
    device.edge((MEDIA_WRITE, 2))
    device.edge(wdata_valid=True)
    device.edge((MEDIA_READ, 3), wdata_valid=True)
    device.edge(wdata_valid=True)
    with pytest.raises(ProtocolError):
        device.edge((MEDIA_READ, 4), wdata_valid=True)

    device = MediaDevice()
    device.edge((MEDIA_WRITE, 1))
    device.edge(wdata_valid=True)
    with pytest.raises(ProtocolError):
        device.edge((MEDIA_WRITE, 2), wdata_valid=True)

    device = MediaDevice()
    with pytest.raises(ProtocolError):
        device.edge()
        device.edge((MEDIA_READ, 0))


def test_media_write_cut_by_reset_is_cancelled():
    device = MediaDevice(initial=lambda line: 0xDEAD)

    # cut after two beats
    device.edge((MEDIA_WRITE, 7))
    device.edge(wdata_valid=True, wdata=1)
    device.edge(wdata_valid=True, wdata=2)
    device.edge(wdata_valid=False)
    for _ in range(20):
        device.edge()
    assert device.read(7) == 0xDEAD
    assert device.discarded == 1

    # the next write is stored whole
    device.edge((MEDIA_WRITE, 7))
    for beat in range(4):
        device.edge(wdata_valid=True, wdata=10 + beat)
    assert device.read(7) == sum((10 + beat) << (128 * beat) for beat in range(4))


def test_reset_keeps_media_and_restores_identity():
    engine = Engine()
    configure(engine, threshold=1, enable=1)
    hot_writes(engine, 2, 1)
    engine.idle()
    engine.reset()
    assert engine.channels[0].table[2] == 2
    assert engine.channels[0].swap_count == 0
    assert engine.read(line_address(0, 0, 0, 4)).data == 0x1000
