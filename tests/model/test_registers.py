# ----------------------------------------------------------------------------
# test_registers.py : register table and check sequence
# ----------------------------------------------------------------------------
from altmodel import registers


def test_addresses_unique_and_aligned():
    addresses = [register.address for register in registers.every_register()]
    assert len(addresses) == len(set(addresses))
    assert all(address % 4 == 0 for address in addresses)
    assert not set(addresses) & set(registers.UNMAPPED_READS)
    assert not set(addresses) & set(registers.UNMAPPED_WRITES)


def test_stored_value_rules():
    shots = registers.by_name("SHOTS_PER_SUM")
    assert [shots.stored(100, value) for value in (0, 11, 12, 13, 0x1FF)] == [12, 12, 12, 13, 255]
    search = registers.by_name("ACQ_SEARCH")
    assert search.stored(0, 0xFFFF00FF) == 0xFFFF0107
    kernel = registers.by_name("LOCK_KERNEL")
    assert kernel.stored(7, 0x22222222) == 0x22222222
    assert kernel.stored(7, 0x22222223) == 7
    assert kernel.stored(7, 0) == 7
    gains = registers.by_name("TRACK_GAINS")
    assert gains.stored(0, 0) == 0x00110000
    assert gains.stored(0, 0xFFFFFFFF) == 0x0077FFFF
    phase = registers.by_name("DHB_PHASE")
    assert [phase.stored(5, value) for value in (47, 48, 0xFFFFFFC4)] == [47, 5, 4]


def test_reset_values_fit_their_fields():
    for register in registers.every_register():
        if register.access == "RW":
            assert register.reset & ~register.mask == 0, register.name


def test_sequence_restores_defaults():
    sequence = registers.check_sequence()
    kinds = [step[0] for step in sequence.steps]
    assert kinds.count("reset") == 1
    for register in registers.every_register():
        if register.access == "RW":
            assert sequence.state[register.name] == register.reset, register.name
    # no HK_PERIOD write below 1000 but 0, no DHB_PHASE stored above 5
    period = registers.by_name("HK_PERIOD").address
    phase = registers.by_name("DHB_PHASE")
    value = 0
    for step in sequence.steps:
        if step[0] == "write" and step[1] == period:
            assert step[2] & 0xFFFF == 0 or step[2] & 0xFFFF >= 1000
        if step[0] == "write" and step[1] == phase.address:
            value = phase.stored(value, step[2])
            assert value <= 5
