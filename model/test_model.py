"""Reference model self-tests"""

import math
import random

import pytest

from generate_cases import CORR_LAGS, Case, initial_table, most_updated_cells, planned_update
from taranaki_dpd_model import (
    BAD_ADDRESS, BAD_LENGTH, BAD_OPCODE, BUSY, COMMAND, CONTROL, ID, ID_VALUE, OK,
    OUTCOME_ABANDONED, OUTCOME_UPDATED, REG_READ, SHAPE0, STATUS, TABLE_READ, TABLE_WRITE,
    Stimulus, TaranakiDpd, cell_and_weights, correlation, farrow, farrow_coefficients,
    feedback_magnitude, gradient, corner_deltas, integer_lag, pack_sample, unpack_sample,
)


# Spec formulas written out again
def direct_output(i, q, shape, table):
    p = i * i + q * q
    r = p // 8 - p // 256
    xa = math.isqrt(r)
    index, f = xa // 256, xa % 256
    c = shape[index] + ((shape[index + 1] - shape[index]) * f + 128) // 256
    ys = (15 * c) // 16
    a, wa = xa // 256, xa % 256
    s, ws = ys // 16, ys % 16
    corners = [
        ((256 - wa) * (16 - ws), table[a, s]),
        (wa * (16 - ws), table[a + 1, s]),
        ((256 - wa) * ws, table[a, s + 1]),
        (wa * ws, table[a + 1, s + 1]),
    ]
    gi = (sum(w * cell[0] for w, cell in corners) + 2048) // 4096
    gq = (sum(w * cell[1] for w, cell in corners) + 2048) // 4096
    zi = i * gi - q * gq
    zq = i * gq + q * gi
    return max(-32768, min(32767, (zi + 8192) // 16384)), max(-32768, min(32767, (zq + 8192) // 16384)), c


def assert_outputs(seen, expected):
    assert len(seen) == len(expected), f"{len(seen)} outputs, {len(expected)} expected"
    for index, (got, want) in enumerate(zip(seen, expected)):
        assert got == want, f"output {index}: {got} expected {want}"


def preload(model, table):
    for (a, s), cell in table.items():
        model.write_cell(0, a, s, cell)
        model.write_cell(1, a, s, cell)


def released_model(table=None, corr_lags=16):
    model = TaranakiDpd(corr_lags)
    preload(model, table or initial_table(3))
    for rst_n in (0, 0, 0, 1, 1, 1):
        model.step(Stimulus(rst_n=rst_n))
    assert model.ports.s_axis_tready
    return model


def run_samples(model, samples, tail=20):
    """Stream samples back to back; return the accept edges and the outputs with their edges."""
    accepted, outputs, codes = [], [], []
    pending = list(samples)
    for _ in range(len(samples) + tail):
        stimulus = Stimulus()
        if pending:
            stimulus = Stimulus(s_axis_tvalid=1, s_axis_tdata=pack_sample(*pending[0]))
        ports = model.step(stimulus)
        if model.accepted is not None:
            accepted.append(model.edge)
            pending.pop(0)
        if ports.m_axis_tvalid:
            outputs.append((model.edge, unpack_sample(ports.m_axis_tdata)))
        if ports.et_valid:
            codes.append((model.edge, ports.et_code))
    return accepted, outputs, codes


def random_samples(count, seed):
    rng = random.Random(seed)
    edges = (-32768, 32767, 0)
    samples = [(i, q) for i in edges for q in edges]
    samples += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(count)]
    return samples


def test_forward_path_matches_formulas():
    table = initial_table(3)
    table[62, 14] = (32767, -32768)
    table[63, 15] = (-32768, 32767)
    model = released_model(table)
    samples = random_samples(200, 5)
    accepted, outputs, codes = run_samples(model, samples)
    expected = [direct_output(i, q, model.shape, table) for i, q in samples]
    print(f"checked {len(outputs)} samples against the formulas")
    assert_outputs([value for _, value in outputs], [(out_i, out_q) for out_i, out_q, _ in expected])
    assert [code for _, code in codes] == [c for _, _, c in expected]


def test_wrong_expectation_is_caught():
    """A single corrupted least significant bit must fail the comparison."""
    table = initial_table(4)
    model = released_model(table)
    samples = random_samples(20, 6)
    _, outputs, _ = run_samples(model, samples)
    expected = [direct_output(i, q, model.shape, table)[:2] for i, q in samples]
    expected[7] = (expected[7][0] ^ 1, expected[7][1])
    with pytest.raises(AssertionError):
        assert_outputs([value for _, value in outputs], expected)


def test_amplitude_limits():
    assert math.isqrt((2 ** 31 >> 3) - (2 ** 31 >> 8)) == 16125
    a, s, weights = cell_and_weights(16125, 239)
    assert (a, s) == (62, 14)
    assert weights == (3 * 1, 253 * 1, 3 * 15, 253 * 15)
    assert sum(weights) == 4096


@pytest.mark.parametrize("offset", range(8))
def test_latency_and_supply_code_lead(offset):
    model = released_model()
    model.et_offset = offset
    accepted, outputs, codes = run_samples(model, random_samples(5, offset))
    assert [edge - start for (edge, _), start in zip(outputs, accepted)] == [17] * len(accepted)
    assert [edge - start for (edge, _), start in zip(codes, accepted)] == [17 - offset] * len(accepted)


def test_reset_release_timing():
    model = TaranakiDpd()
    preload(model, initial_table(3))
    seen = []
    for rst_n in (0, 0, 0, 1, 1, 1, 1):
        ports = model.step(Stimulus(rst_n=rst_n, s_axis_tvalid=1, s_axis_tdata=pack_sample(100, 200)))
        seen.append((ports.s_axis_tready, model.accepted is not None))
    print("tready and accept after rst_n rises:", seen[3:])
    assert seen[3:] == [(0, False), (0, False), (1, False), (1, True)]


def packet_run(case, *packets):
    case.send(*packets)
    case.run_until(lambda: not case.queue and case.offer is None and not case.owed, 500)
    return case.responses[-len(packets):]


def quiet_case(name):
    case = Case(name, "model self-test", seed=1)
    case.reset()
    return case


def test_response_words_and_timing():
    case = quiet_case("responses")
    case.send(case.reg_read(ID))
    case.run_until(lambda: case.model.accepted is not None, 10)
    accept_edge = case.model.edge
    words = []
    for _ in range(20):
        case.cycle()
        ports = case.model.ports
        if ports.rsp_axis_tvalid:
            words.append((case.model.edge - accept_edge, ports.rsp_axis_tdata, ports.rsp_axis_tlast))
    tag = case.tag
    assert words == [(14, 0x0200 | tag, 0), (15, ID_VALUE & 0xFFFF, 0), (16, ID_VALUE >> 16, 1)]


def test_decoder_statuses():
    case = quiet_case("decoder")
    responses = packet_run(
        case,
        case.raw_packet(0, 0, [], "opcode 0"),
        case.raw_packet(REG_READ, ID, [1], "two-beat read"),
        case.raw_packet(TABLE_READ, 1024, [], "address 1024"),
        case.reg_write(STATUS, 1),
        case.reg_read(COMMAND),
        case.reg_write(COMMAND, 1),
    )
    assert [r["status"] for r in responses] == [BAD_OPCODE, BAD_LENGTH, BAD_ADDRESS, BAD_ADDRESS, OK, BUSY]
    assert responses[4]["value"] == 0


def test_credit_stalls_after_five_packets():
    case = quiet_case("credit")
    case.rsp_ready = 0
    case.send(*[case.reg_read(ID) for _ in range(7)])
    accepted = []
    for _ in range(40):
        if case.cycle() is not None:
            accepted.append(case.model.edge)
    print("packets accepted at", accepted)
    assert len(accepted) == 5
    assert case.model.ports.s_axis_tready == 0
    assert len(case.model.fifo) + case.model.ports.rsp_axis_tvalid == 15


def test_register_write_orders_with_samples():
    table = initial_table(3)
    model = released_model(table)
    sample = (12000, -9000)
    xa = math.isqrt(((sample[0] ** 2 + sample[1] ** 2) >> 3) - ((sample[0] ** 2 + sample[1] ** 2) >> 8))
    entry = xa >> 8
    header = 1 << 28 | 5 << 20 | (SHAPE0 + entry)
    beats = [(pack_sample(*sample), 0, 0), (header, 1, 0), (200, 1, 1), (pack_sample(*sample), 0, 0)]
    outputs = []
    for index in range(len(beats) + 20):
        data, user, last = beats[index] if index < len(beats) else (0, 0, 0)
        ports = model.step(Stimulus(s_axis_tvalid=int(index < len(beats)), s_axis_tdata=data,
                                    s_axis_tuser=user, s_axis_tlast=last))
        if ports.et_valid:
            outputs.append(ports.et_code)
    old_shape = [4 * k for k in range(64)]
    new_shape = list(old_shape)
    new_shape[entry] = 200
    assert outputs == [direct_output(*sample, old_shape, table)[2], direct_output(*sample, new_shape, table)[2]]


def test_alignment_finds_a_known_lag():
    rng = random.Random(9)
    xa = [rng.randint(0, 16000) for _ in range(512)]
    lag = 6
    ay = [0] * 512
    for n in range(512):
        if 0 <= n + 2 + lag < 512:
            ay[n + 2 + lag] = xa[n] // 3
    c = correlation(xa, ay, 16, 493)
    assert integer_lag(c) == lag
    assert feedback_magnitude(-8192, 100) == 8192 + 50


def test_farrow_coefficients_and_taps():
    for f in (0, 1, 64, 128, 255):
        cm, c0, c1 = farrow_coefficients(f)
        assert c0 + c1 + 2 * cm == 65536
    ramp = [(100 * m, -50 * m) for m in range(20)]
    assert farrow(ramp, 3, 256 * 2, 0x1000) == (700, -350)
    assert farrow(ramp, 3, 256 * 2 + 128, 0x1000) == (750, -375)
    assert farrow(ramp, 3, 256 * 2, 0x4000) == (2800, -1400)


def test_gradient_saturation():
    assert gradient(32767, 32767, -32768, -32768, 0) == (131071, 0)
    di, dq = gradient(1000, 0, 900, 0, 4)
    assert (di, dq) == ((100 * 1000) >> 4, 0)
    assert corner_deltas(131071, -131072, (4096, 0, 0, 0))[0] == (32767, -32768)


@pytest.fixture(scope="module")
def adapted_case():
    case = Case("block", "model self-test", seed=21, loop_delay=14.35)
    case.reset()
    case.load_table(initial_table(1))
    packet_run(case, case.reg_write(CONTROL, 1), case.reg_write(0x007, 16), case.reg_write(0x005, 8))
    before = {(a, s): case.model.read_cell(0, a, s) for a in range(64) for s in range(16)}
    case.streaming = True
    case.run(50)
    block = case.start_block()
    u = planned_update(case, block)
    cell = most_updated_cells(block)[0]
    swap = u + 2 * block.count + 2
    case.inject(u - 11, case.table_write(*cell, (1, 1)))
    case.inject(swap - 1 - 11, case.table_read(*cell))
    case.inject(swap - 11, case.table_read(*cell))
    case.wait_block_end(block)
    case.run(40)
    case.streaming = False
    case.run(40)
    return case, block, before, u, cell


def test_block_timeline(adapted_case):
    case, block, _, u, _ = adapted_case
    assert block.outcome == OUTCOME_UPDATED
    assert u == block.e + 1537
    assert block.end_edge == u + 4 * block.count + 6
    assert case.model.update_cycles == 4 * case.model.n_update + 6 == 4 * (509 - CORR_LAGS) + 6
    assert case.model.status_value() & 0x1FF == 0x110


def test_update_equals_sequential_application(adapted_case):
    case, block, before, _, _ = adapted_case
    table = dict(before)
    y = [case.model.captured_feedback(j) for j in range(512)]
    for n in range(block.count):
        xi, xq, xa, ys = case.model.captured_forward(n)
        yhi, yhq = farrow(y, n, block.tau, block.fb_scale)
        di, dq = gradient(xi, xq, yhi, yhq, block.step_shift)
        a, s, weights = cell_and_weights(xa, ys)
        for (da, ds), delta in zip(((0, 0), (1, 0), (0, 1), (1, 1)), corner_deltas(di, dq, weights)):
            old = table[a + da, s + ds]
            table[a + da, s + ds] = (max(-32768, min(32767, old[0] + delta[0])),
                                     max(-32768, min(32767, old[1] + delta[1])))
    for number in (0, 1):
        model_table = {(a, s): case.model.read_cell(number, a, s) for a in range(64) for s in range(16)}
        assert model_table == table


def test_swap_edge_and_busy_window(adapted_case):
    case, block, before, u, cell = adapted_case
    reads = [r for r in case.responses if r["packet"][0] == TABLE_READ]
    writes = [r for r in case.responses if r["packet"][0] == TABLE_WRITE and r["edge"] > block.start_edge]
    assert unpack_sample(reads[-2]["value"]) == before[cell]
    assert unpack_sample(reads[-1]["value"]) == case.model.read_cell(0, *cell)
    assert reads[-1]["value"] != reads[-2]["value"]
    assert writes[-1]["status"] == BUSY


def streaming_case(name, seed=1):
    case = quiet_case(name)
    preload(case.model, initial_table(seed))
    packet_run(case, case.reg_write(CONTROL, 1))
    case.streaming = True
    case.run(50)
    return case


def test_capture_start_and_restart():
    case = streaming_case("capture")

    # Put samples between the start packet's beats, so that samples accepted before it reach stage 10 early
    beats = case.reg_write(COMMAND, 1)
    case.send(beats[:1])
    case.run(4)
    case.send(beats[1:])
    case.run_until(lambda: case.model.block is not None, 50)
    block = case.model.block
    command_edge = case.owed[-1][1]
    case.run_until(lambda: block.tx0 is not None, 50)
    assert block.tx0 == command_edge + 11
    assert block.tf0 == block.tx0 + 16 - 2

    gap = block.tf0 + 100
    case.fb_gate = lambda edge: edge != gap
    case.run_until(lambda: block.e is not None, 2000)
    print(f"capture restarted {block.restarts} times, E {block.e}")
    assert block.restarts == 1
    assert block.tx0 == gap + 1
    assert block.e == block.tf0 + 511


def test_switchover_drain_and_window():
    case = streaming_case("switch", 2)
    block = case.start_block()
    case.run(30)
    case.mode_sel = 1
    trace = []
    for _ in range(60):
        before = case.model.edge
        case.cycle()
        trace.append((case.model.edge - before, case.model.ports.s_axis_tready))
    steps = [step for step, _ in trace]
    tready = [ready for _, ready in trace]
    assert tready[:3] == [1, 1, 0]
    window_row = steps.index(32)
    assert steps.count(32) == 1
    assert tready[window_row] == 1 and tready[window_row - 1] == 0
    assert block.outcome == OUTCOME_ABANDONED
    assert case.model.mode == 1
    status = packet_run(case, case.reg_read(STATUS))[0]["value"]
    assert status >> 9 & 1 == 1 and status >> 4 & 15 == OUTCOME_ABANDONED


def test_corr_lags_parameter():
    assert TaranakiDpd(8).n_update == 501
    assert TaranakiDpd(32).n_update == 477
    with pytest.raises(ValueError):
        TaranakiDpd(7)
