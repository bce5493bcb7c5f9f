# ----------------------------------------------------------------------------
# test_tve_model.py  Tests of the reference model
# ----------------------------------------------------------------------------

import importlib.util
import pathlib
import random
import time

import pytest

import tve_model as m

# Example of GB/T 32907-2016 "Information security technology -- SM4 block
# cipher algorithm", Annex A
STANDARD_KEY = 0x0123456789ABCDEFFEDCBA9876543210
STANDARD_CIPHERTEXT = 0x681EDF34D206965E86B3E94F536E4246
STANDARD_MILLION = 0x595298C7C6FD271F0402F804C33D3F66
STANDARD_RK0 = 0xF12186F9
STANDARD_RK31 = 0x9124A012
STANDARD_X4 = 0x27FAD345

MILLION_BUDGET_SECONDS = 30.0

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent


# ============================================================================
# SM4
# ============================================================================

def test_sbox_is_permutation():
    assert sorted(m.SBOX) == list(range(256))


def test_standard_round_keys():
    round_keys = m.sm4_expand_key(STANDARD_KEY)
    assert round_keys[0] == STANDARD_RK0
    assert round_keys[31] == STANDARD_RK31


def test_standard_example():
    round_keys = m.sm4_expand_key(STANDARD_KEY)
    assert m.sm4_encrypt(round_keys, STANDARD_KEY) == STANDARD_CIPHERTEXT


def test_round_equation_matches_tables():
    round_keys = m.sm4_expand_key(STANDARD_KEY)
    states = m.sm4_round_states(round_keys, STANDARD_KEY)
    assert states[0] == STANDARD_X4
    output = (states[31] << 96) | (states[30] << 64) | (states[29] << 32) | states[28]
    assert output == STANDARD_CIPHERTEXT


def test_standard_million_iterations():
    round_keys = m.sm4_expand_key(STANDARD_KEY)
    sample = 5000
    start = time.perf_counter()
    block = STANDARD_KEY
    for _ in range(sample):
        block = m.sm4_encrypt(round_keys, block)
    estimate = (time.perf_counter() - start) * 1_000_000 / sample
    if estimate > MILLION_BUDGET_SECONDS:
        pytest.skip(f"1,000,000 encryptions estimated at {estimate:.0f} s on this machine, "
                    f"over the {MILLION_BUDGET_SECONDS:.0f} s budget; the single-block "
                    "example and the cross-check still cover the cipher")
    for _ in range(1_000_000 - sample):
        block = m.sm4_encrypt(round_keys, block)
    assert block == STANDARD_MILLION


def test_corrupted_sbox_changes_ciphertext():
    bad_sbox = list(m.SBOX)
    bad_sbox[0x5A] ^= 0x01
    round_keys = m.sm4_expand_key(STANDARD_KEY, bad_sbox)
    tables = m.build_round_tables(bad_sbox)
    assert m.sm4_encrypt(round_keys, STANDARD_KEY, tables) != STANDARD_CIPHERTEXT


def _reference_cipher():
    try:
        from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
    except ImportError:
        return None
    return Cipher, algorithms, modes


def test_against_cryptography_package():
    reference = _reference_cipher()
    if reference is None:
        pytest.skip("the cryptography package is not installed, so there is no second SM4")
    cipher, algorithms, modes = reference
    generator = random.Random(0x5E4)
    for _ in range(200):
        key = generator.getrandbits(128)
        block = generator.getrandbits(128)
        encryptor = cipher(algorithms.SM4(key.to_bytes(16, "big")), modes.ECB()).encryptor()
        expected = int.from_bytes(encryptor.update(block.to_bytes(16, "big")), "big")
        assert m.sm4_encrypt(m.sm4_expand_key(key), block) == expected


def test_tag_is_cbc_mac_of_cryptography_package():
    reference = _reference_cipher()
    if reference is None:
        pytest.skip("the cryptography package is not installed, so there is no second SM4")
    cipher, algorithms, modes = reference
    generator = random.Random(0x7A6)
    for _ in range(50):
        key = generator.getrandbits(128)
        request = m.Request(domain=generator.getrandbits(7), epoch=generator.getrandbits(12),
                            rights=generator.getrandbits(3),
                            region_page=generator.getrandbits(36),
                            region_pages=generator.getrandbits(20))
        message = (m.block_b0(request.domain, request.epoch, request.rights).to_bytes(16, "big")
                   + m.block_b1(request.region_page, request.region_pages).to_bytes(16, "big"))
        encryptor = cipher(algorithms.SM4(key.to_bytes(16, "big")), modes.CBC(bytes(16))).encryptor()
        chained = encryptor.update(message) + encryptor.finalize()
        expected = int.from_bytes(chained[16:20], "big")
        assert m.compute_tag(m.sm4_expand_key(key), request) == expected


# ============================================================================
# Formats
# ============================================================================

def test_b0_and_b1_layout():
    assert m.block_b0(0x05, 0xABC, 0x5) == 0x49050ABC_05000000_00000000_00000000
    assert m.block_b0(0x7F, 0x001, 0x7) == 0x497F0001_07000000_00000000_00000000
    assert m.block_b1(0x123456789, 0xABCDE) == 0x00071234_56789ABC_DE000000_00000000
    assert m.block_b1(0xFFFFFFFFF, 0xFFFFF) == 0x0007FFFF_FFFFFFFF_FF000000_00000000


def test_request_fields():
    request = m.Request(tag=0xDEADBEEF, domain=0x55, epoch=0x9A5, rights=0x6, opcode=0x2,
                        region_page=0xF00000001, region_pages=0x80001,
                        address=0x800000000001, length=0x8001, queue_pair=0x1234)
    value = request.pack()
    assert value >> 160 == 0xDEADBEEF
    assert (value >> 153) & 0x7F == 0x55
    assert (value >> 141) & 0xFFF == 0x9A5
    assert (value >> 138) & 0x7 == 0x6
    assert (value >> 136) & 0x3 == 0x2
    assert (value >> 100) & ((1 << 36) - 1) == 0xF00000001
    assert (value >> 80) & 0xFFFFF == 0x80001
    assert (value >> 32) & ((1 << 48) - 1) == 0x800000000001
    assert (value >> 16) & 0xFFFF == 0x8001
    assert value & 0xFFFF == 0x1234
    assert m.Request.unpack(value) == request
    with pytest.raises(ValueError):
        m.Request(domain=128).pack()


def test_token_beat_zero_holds_b0_fields():
    request = m.Request(tag=0xFFFC0000, domain=0x7F, epoch=0xFFF, rights=0x7, opcode=0x3,
                        region_page=0, region_pages=0, address=0, length=0)
    beats = m.token_beats(m.pack_token(request, 0xFF))
    assert beats[0] == (1 << 46) - 1
    assert beats[1] == beats[2] == beats[3] == 0
    request = m.Request(length=0xFFFF)
    beats = m.token_beats(m.pack_token(request, 0))
    assert beats[:3] == [0, 0, 0]
    assert beats[3] == 0xFFFF


# ============================================================================
# Verdict checks
# ============================================================================

DOMAIN = 5
KEY = 0x2B7E151628AED2A6ABF7158809CF4F3C
EPOCH = 0x123
CEILING = m.RIGHT_READ | m.RIGHT_WRITE


def keyed_state():
    return m.DomainState(round_keys=m.sm4_expand_key(KEY), key_committed=True,
                         epoch_written=True, epoch=EPOCH, ceiling=CEILING)


def good_request(**changes):
    fields = dict(domain=DOMAIN, epoch=EPOCH, rights=m.RIGHT_READ | m.RIGHT_WRITE,
                  opcode=m.OPCODE_READ, region_page=0x40000, region_pages=4,
                  address=0x40000100, length=64, queue_pair=7)
    fields.update(changes)
    request = m.Request(**fields)
    request.tag = m.compute_tag(m.sm4_expand_key(KEY), request)
    return request


def test_pass():
    assert m.verdict_code(good_request(), keyed_state()) == 0x00
    assert m.verdict_code(good_request(opcode=m.OPCODE_WRITE), keyed_state()) == 0x00


def test_tag_mismatch_alone():
    request = good_request()
    request.tag ^= 0x80000000
    assert m.verdict_code(request, keyed_state()) == 0x01


def test_stale_epoch_alone():
    assert m.verdict_code(good_request(epoch=EPOCH + 1), keyed_state()) == 0x02


def test_rights_above_ceiling_alone():
    request = good_request(rights=m.RIGHT_READ | m.RIGHT_ATOMIC)
    assert m.verdict_code(request, keyed_state()) == 0x04


def test_opcode_not_granted_alone():
    request = good_request(rights=m.RIGHT_READ, opcode=m.OPCODE_WRITE)
    assert m.verdict_code(request, keyed_state()) == 0x08


def test_opcode_reserved():
    request = good_request(opcode=m.OPCODE_RESERVED)
    assert m.verdict_code(request, keyed_state()) == 0x08
    state = keyed_state()
    state.ceiling = 0x7
    request = good_request(rights=0x7, opcode=m.OPCODE_RESERVED)
    assert m.verdict_code(request, state) == 0x08


def test_out_of_range_alone():
    assert m.verdict_code(good_request(address=0x3FFFFFFF, length=1), keyed_state()) == 0x10


def test_range_edges():
    state = keyed_state()
    base = 0x40000 << 12
    end = (0x40000 + 4) << 12
    assert m.verdict_code(good_request(address=base, length=1), state) == 0x00
    assert m.verdict_code(good_request(address=base - 1, length=2), state) == 0x10
    assert m.verdict_code(good_request(address=end - 16, length=16), state) == 0x00
    assert m.verdict_code(good_request(address=end - 16, length=17), state) == 0x10
    assert m.verdict_code(good_request(address=end, length=1), state) == 0x10
    assert m.verdict_code(good_request(address=end, length=0), state) == 0x00


def test_range_empty_region():
    state = keyed_state()
    base = 0x40000 << 12
    assert m.verdict_code(good_request(region_pages=0, address=base, length=0), state) == 0x00
    assert m.verdict_code(good_request(region_pages=0, address=base, length=1), state) == 0x10


def test_range_top_of_address_space():
    # address + length reaches 2**48, which needs the 49-bit sums
    state = keyed_state()
    request = good_request(region_page=(1 << 36) - 1, region_pages=1,
                           address=(1 << 48) - 16, length=16)
    assert m.verdict_code(request, state) == 0x00
    request = good_request(region_page=(1 << 36) - 1, region_pages=1,
                           address=(1 << 48) - 16, length=17)
    assert m.verdict_code(request, state) == 0x10


def test_zero_length():
    state = keyed_state()
    write = good_request(opcode=m.OPCODE_WRITE, length=0)
    read = good_request(opcode=m.OPCODE_READ, length=0)
    assert m.verdict_code(write, state) == 0x00
    assert m.verdict_code(write, state, a1=True) == 0x10
    assert m.verdict_code(read, state, a1=True) == 0x00
    outside = good_request(opcode=m.OPCODE_WRITE, length=0, address=0)
    assert m.verdict_code(outside, state) == 0x10
    assert m.verdict_code(outside, state, a1=True) == 0x10


def test_zero_length_atomic_passes_in_a1():
    state = keyed_state()
    state.ceiling = 0x7
    request = good_request(rights=m.RIGHT_ATOMIC, opcode=m.OPCODE_ATOMIC, length=0)
    assert m.verdict_code(request, state, a1=True) == 0x00


def test_several_bits():
    request = good_request(epoch=EPOCH + 1, rights=0x7, opcode=m.OPCODE_ATOMIC, address=0)
    request.tag ^= 1
    assert m.verdict_code(request, keyed_state()) == 0x17


def test_not_keyed():
    bad = good_request(epoch=0, opcode=m.OPCODE_RESERVED, address=0)
    bad.tag ^= 1
    no_commit = keyed_state()
    no_commit.key_committed = False
    no_epoch = keyed_state()
    no_epoch.epoch_written = False
    for state in (no_commit, no_epoch, m.DomainState()):
        assert m.verdict_code(good_request(), state) == 0x20
        assert m.verdict_code(bad, state) == 0x20
        assert m.verdict_code(bad, state, a1=True) == 0x20


# ============================================================================
# Ordering
# ============================================================================

def engine_with_key(a1=False):
    engine = m.Engine(a1=a1)
    assert engine.load_key(DOMAIN, KEY) == m.STATUS_OK
    assert engine.write_epoch(DOMAIN, EPOCH, CEILING) == m.STATUS_OK
    return engine


def codes(verdicts):
    return [verdict >> 192 for _, verdict in verdicts]


def test_hold_indices_in_order_and_full():
    engine = engine_with_key()
    indices = [engine.submit(good_request().pack()) for _ in range(m.HOLD_DEPTH)]
    assert indices == list(range(m.HOLD_DEPTH))
    assert engine.submit(good_request().pack()) is None
    engine.drain()
    assert len(engine.release(limit=3)) == 3
    assert [engine.submit(good_request().pack()) for _ in range(3)] == [0, 1, 2]
    assert engine.submit(good_request().pack()) is None


def test_release_in_request_order():
    engine = engine_with_key()
    other_key = 0x000102030405060708090A0B0C0D0E0F
    engine.write_round_key(9, 0, 0)
    first = engine.submit(good_request(domain=9).pack())
    second = engine.submit(good_request().pack())
    engine.drain()
    assert engine.release() == []
    for round_index, value in enumerate(m.sm4_expand_key(other_key)):
        engine.write_round_key(9, round_index, value)
    engine.commit_key(9)
    engine.slices_closed()
    engine.drain()
    verdicts = engine.release()
    assert [index for index, _ in verdicts] == [first, second]
    assert codes(verdicts) == [0x20, 0x00]


def test_killed_entry_released_as_revoked():
    engine = engine_with_key()
    engine.submit(good_request().pack())
    engine.drain()
    presented = engine.release()
    engine.submit(good_request().pack())
    engine.submit(good_request(tag=0).pack())
    engine.submit(good_request(domain=6).pack())
    engine.drain()
    engine.write_epoch(DOMAIN, EPOCH + 1, CEILING)
    after = engine.submit(good_request(epoch=EPOCH + 1).pack())
    engine.drain()
    verdicts = engine.release()
    assert codes(presented) == [0x00]
    assert codes(verdicts) == [0x40, 0x40, 0x20, 0x00]
    assert verdicts[-1][0] == after


def test_rekey_checks_parked_requests_with_new_key():
    engine = engine_with_key()
    new_key = 0xFFEEDDCCBBAA99887766554433221100
    old_tag = good_request()
    new_tag = good_request()
    new_tag.tag = m.compute_tag(m.sm4_expand_key(new_key), new_tag)
    engine.submit(old_tag.pack())
    engine.drain()
    round_keys = m.sm4_expand_key(new_key)
    assert engine.write_round_key(DOMAIN, 0, round_keys[0]) == m.STATUS_OK
    parked = engine.submit(new_tag.pack())
    for round_index in range(1, 32):
        engine.write_round_key(DOMAIN, round_index, round_keys[round_index])
    assert engine.commit_key(DOMAIN) == m.STATUS_OK
    engine.drain()
    assert codes(engine.release()) == [0x00]
    assert engine.release() == []
    engine.slices_closed()
    engine.submit(old_tag.pack())
    engine.drain()
    verdicts = engine.release()
    assert verdicts[0][0] == parked
    assert codes(verdicts) == [0x00, 0x01]


def test_window_refusals():
    engine = engine_with_key()
    assert engine.commit_key(DOMAIN) == m.STATUS_REFUSED
    engine.refused_sticky = False
    assert engine.write_round_key(3, 0, 1) == m.STATUS_OK
    assert engine.write_round_key(4, 0, 1) == m.STATUS_REFUSED
    assert engine.commit_key(4) == m.STATUS_REFUSED
    assert engine.refused_sticky
    assert engine.write_epoch(4, 1, 7) == m.STATUS_OK
    assert engine.commit_key(3) == m.STATUS_OK
    assert engine.write_round_key(3, 1, 1) == m.STATUS_REFUSED
    assert engine.commit_key(3) == m.STATUS_REFUSED
    engine.slices_closed()
    assert engine.write_round_key(4, 0, 1) == m.STATUS_OK


def test_core_reset_clears_keyed_state():
    engine = engine_with_key()
    engine.submit(good_request().pack())
    engine.assert_core_reset()
    assert engine.submit(good_request().pack()) is None
    assert engine.write_epoch(DOMAIN, EPOCH, CEILING) == m.STATUS_IN_RESET
    engine.release_core_reset()
    assert engine.release() == []
    engine.write_epoch(DOMAIN, EPOCH, CEILING)
    assert engine.submit(good_request().pack()) == 0
    engine.drain()
    assert codes(engine.release()) == [0x20]


# ============================================================================
# Registers
# ============================================================================

def ring_read(engine, address):
    response = engine.ring_frame(m.read_frame(address))
    assert response[0] >> 13 == m.FRAME_READ_RESPONSE
    assert (response[0] >> 8) & 0x1F == m.NODE_ID
    return response[0] & 0xFF, (response[1] << 16) | response[2]


def ring_write(engine, address, value):
    response = engine.ring_frame(m.write_frame(address, value))
    assert len(response) == 1 and response[0] >> 13 == m.FRAME_WRITE_RESPONSE
    return response[0] & 0xFF


def test_register_map():
    engine = m.Engine()
    assert ring_read(engine, m.REG_ID) == (0, 0x54564501)
    assert ring_read(engine, 0x07) == (3, 0)
    assert ring_write(engine, 0x80, 1) == 3
    assert ring_write(engine, m.REG_SCRATCH, 0xA5A55A5A) == 0
    assert ring_read(engine, m.REG_SCRATCH) == (0, 0xA5A55A5A)
    assert ring_read(engine, m.REG_KEY_CMD) == (0, 0)


def test_key_and_epoch_over_registers():
    engine = m.Engine()
    for round_index, value in enumerate(m.sm4_expand_key(KEY)):
        assert ring_write(engine, m.REG_KEY_DATA, value) == 0
        assert ring_write(engine, m.REG_KEY_CMD, (DOMAIN << 8) | round_index) == 0
    assert ring_read(engine, m.REG_STATUS) == (0, 0x00000501)
    assert ring_write(engine, m.REG_KEY_CMD, (1 << 16) | (DOMAIN << 8)) == 0
    assert ring_read(engine, m.REG_STATUS) == (0, 0x00000503)
    assert ring_write(engine, m.REG_KEY_CMD, (6 << 8)) == 1
    assert ring_read(engine, m.REG_STATUS) == (0, 0x00010503)
    engine.slices_closed()
    assert ring_write(engine, m.REG_STATUS, 1 << 16) == 0
    assert ring_read(engine, m.REG_STATUS) == (0, 0x00000500)
    epoch_word = (DOMAIN << 16) | (CEILING << 12) | EPOCH
    assert ring_write(engine, m.REG_EPOCH, epoch_word) == 0
    assert ring_read(engine, m.REG_EPOCH) == (0, epoch_word)
    engine.submit(good_request().pack())
    engine.drain()
    assert codes(engine.release()) == [0x00]
    assert ring_read(engine, m.REG_RELEASED) == (0, 1)


def test_registers_in_core_reset():
    engine = m.Engine()
    engine.assert_core_reset()
    assert ring_read(engine, m.REG_ID) == (2, 0)
    assert ring_write(engine, m.REG_SCRATCH, 1) == 2
    engine.release_core_reset()
    assert ring_read(engine, m.REG_SCRATCH) == (0, 0)


def test_pass_through_frames():
    engine = m.Engine()
    other = m.read_frame(m.REG_ID, node=0x02)
    assert engine.ring_frame(other) == other
    response = [m.frame_header(m.FRAME_READ_RESPONSE, m.NODE_ID, 0), 0x1234, 0x5678]
    assert engine.ring_frame(response) == response


def test_stale_sticky_only_in_a1():
    for a1, expected in ((False, 0), (True, m.STATUS_STALE_STICKY)):
        engine = engine_with_key(a1=a1)
        engine.submit(good_request(epoch=EPOCH + 2).pack())
        engine.drain()
        assert codes(engine.release()) == [0x02]
        assert ring_read(engine, m.REG_STATUS)[1] & m.STATUS_STALE_STICKY == expected
        ring_write(engine, m.REG_STATUS, m.STATUS_STALE_STICKY)
        assert ring_read(engine, m.REG_STATUS)[1] & m.STATUS_STALE_STICKY == 0


# ============================================================================
# Generated cases
# ============================================================================

def test_generated_cases_are_current():
    path = REPOSITORY / "tests" / "cases" / "gen_cases.py"
    spec = importlib.util.spec_from_file_location("gen_cases", path)
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    for name, text in generator.render_all().items():
        assert (path.parent / name).read_text() == text, f"{name} is out of date"
