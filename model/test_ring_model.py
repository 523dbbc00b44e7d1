# ============================================================================
# test_ring_model.py              Self-test of the reference model
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ring_model import (ENGINES, MASTER, NNModel, NNPort, SBPort,  # noqa: E402
                        ScoreboardModel, MessageModel, RegisterModel, SLVERR, OKAY)


def idle():
    return [NNPort() for _ in range(ENGINES)]


def run_nn(model, ports):
    out = model.outputs()
    model.step(ports)
    return out


# ============================================================================
# NN registers
# ============================================================================

def test_nn_write_to_read_latency():
    model = NNModel()
    for _ in range(3):
        run_nn(model, idle())
    ports = idle()
    ports[3].wr_valid, ports[3].wr_index, ports[3].wr_data = 1, 5, 0xCAFE
    seen = []
    for n in range(7):
        step = ports if n == 0 else idle()
        step[4].rd_index_b = 5
        seen.append(run_nn(model, step)[4]["data_b"])
    # written at the end of n + 3; read presented in n + 2 shows it in n + 4
    assert seen[:4] == [None, None, None, None]
    assert seen[4] == 0xCAFE


def test_nn_full_and_lost_puts():
    model = NNModel()
    fulls = []
    for c in range(30):
        ports = idle()
        if c < 18:
            ports[0].wr_valid, ports[0].wr_put, ports[0].wr_data = 1, 1, c
        fulls.append(run_nn(model, ports)[0]["full"])
    # 11th put presented in cycle 10 counts in cycle 14, flag in cycle 16
    assert fulls.index(1) == 16
    assert model.count[1] == 16
    assert model.lost_puts == 2


def test_nn_empty_with_registered_get():
    model = NNModel()
    ports = idle()
    ports[0].wr_valid, ports[0].wr_put, ports[0].wr_data = 1, 1, 0x11
    run_nn(model, ports)
    for _ in range(3):
        run_nn(model, idle())
    assert model.outputs()[1]["empty"] == 0
    ports = idle()
    ports[1].rd_get = 1
    run_nn(model, ports)
    # the get is registered: empty at once, data and pop a cycle later
    assert model.outputs()[1]["empty"] == 1
    run_nn(model, idle())
    out = model.outputs()[1]
    assert out["empty"] == 1
    assert out["data_a"] == 0x11
    run_nn(model, idle())
    assert model.count[1] == 0


def test_nn_get_on_empty_does_not_pop():
    model = NNModel()
    ports = idle()
    ports[5].rd_get = 1
    run_nn(model, ports)
    run_nn(model, idle())
    run_nn(model, idle())
    assert model.count[5] == 0
    assert model.head[5] == 0


# ============================================================================
# Scoreboard
# ============================================================================

def test_scoreboard_post_wins_over_clear():
    board = ScoreboardModel()
    # the clear acts in the cycle after it is presented, the post in its own
    board.step(SBPort(clear_valid=1, clear_thread=2, clear_mask=0xFFFF), 1, 0)
    board.step(SBPort(post=(2, 9)), 1, 0)
    assert board.signals[2] == 1 << 9
    board.step(SBPort(clear_valid=1, clear_thread=2, clear_mask=0xFFFF), 1, 0)
    assert board.signals[2] == 1 << 9
    board.step(SBPort(), 1, 0)
    assert board.signals[2] == 0


def test_scoreboard_wait_stalls_one_cycle_on_set_signal():
    board = ScoreboardModel()
    board.step(SBPort(post=(1, 3)), 1, 0)
    board.step(SBPort(wait_valid=1, wait_thread=1, wait_mask=1 << 3), 1, 0)
    assert board.stall() == 0
    board.step(SBPort(), 1, 0)
    assert board.stall() == 0b10
    board.step(SBPort(), 1, 0)
    assert board.stall() == 0
    assert board.signals[1] == 0


def test_scoreboard_wait_on_empty():
    board = ScoreboardModel()
    board.step(SBPort(wait_valid=1, wait_thread=0, wait_nn_empty=1), 1, 0)
    board.step(SBPort(), 1, 0)
    assert board.stall() == 1
    board.step(SBPort(), 1, 0)
    assert board.stall() == 1
    board.step(SBPort(), 0, 0)
    assert board.stall() == 0


# ============================================================================
# Messages
# ============================================================================

def test_messages_keep_order_through_spill():
    rng = random.Random(3)
    model = MessageModel(depth=5)
    in_flight = []
    for _ in range(4000):
        r = rng.random()
        if r < 0.4:
            src = rng.randrange(ENGINES)
            dest = rng.choice([0, 7, MASTER])
            flit = model.send(src, dest)
            if flit is not None:
                in_flight.append(flit)
        elif r < 0.6 and in_flight:
            # Flits of one pair arrive in order; different pairs interleave
            flit = in_flight.pop(0)
            model.arrive(flit)
        elif r < 0.75:
            model.take(rng.choice([0, 7]))
        elif r < 0.85:
            for dest in (0, 7):
                flit = model.agent_return(dest)
                if flit is not None:
                    model.arrive(flit)
        else:
            model.pop_mailbox()
    assert model.spills > 0


def test_self_addressed_flit_is_counted():
    model = MessageModel()
    assert model.send(3, 3) is None
    assert model.send(3, 20) is None
    assert model.err_self == 2


def test_credit_limit_per_pair():
    model = MessageModel()
    flits = [model.send(2, 9) for _ in range(5)]
    assert all(f is not None for f in flits[:4])
    assert flits[4] is None


# ============================================================================
# Registers
# ============================================================================

def test_register_map():
    regs = RegisterModel()
    assert regs.read(0x000) == (0x52494E47, OKAY)
    assert regs.read(0x003) == (0x52494E47, OKAY)
    assert regs.read(0x00C) == (0, SLVERR)
    assert regs.write(0x058, 1) == SLVERR
    regs.write(0x044, 0xFFFFFFFF)
    regs.write(0x044, 0x12345678, strb=0b0101)
    assert regs.read(0x044)[0] == 0xFF34FF78
    regs.write(0x000, 0)
    assert regs.read(0x000)[0] == 0x52494E47


def test_count_clear_keeps_same_cycle_events():
    regs = RegisterModel()
    regs.event(err=5)
    regs.count_clear(events_err=2)
    assert regs.read(0x010)[0] == 2


def test_tx_send_refused_when_busy():
    regs = RegisterModel()
    regs.write(0x040, 3)
    assert regs.tx_send()
    assert not regs.tx_send()
    assert regs.status() & 0x8


def test_pop_of_empty_mailbox_in_write_cycle():
    regs = RegisterModel()
    regs.mailbox_write(0x1234, pop=True)
    assert regs.status() >> 8 == 1
