from status import Status


def test_fields():
    assert Status(success=True, half_iterations=4, flips=19).word() == 0x01380041
    assert Status(success=True).word() == 0x00080001
    assert Status(no_progress=True, half_iterations=2).word() == 0x00080028
    assert Status(cut=True, half_iterations=8, stall_steps=2, cut_index=131, flips=900).word() \
        == 0x38441A82


def test_saturation():
    status = Status(stall_steps=9, flips=5000)
    assert Status.from_word(status.word()) == Status(stall_steps=7, flips=4095)


def test_round_trip():
    status = Status(success=False, cut=True, incomplete=False, no_progress=False,
                    half_iterations=7, stall_steps=3, cut_index=200, flips=1234)
    assert Status.from_word(status.word()) == status
