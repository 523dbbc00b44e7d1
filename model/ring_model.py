# ============================================================================
# ring_model.py                   Reference model of the RING ports
# ============================================================================
"""Port-level reference model of RING.

The NN registers and the scoreboard are modelled cycle by cycle. Message
delivery is modelled per flit, with credits, ejection slots, spill and
return, but without ring timing, because arbitration order is free.
"""

ENGINES = 16
MASTER = 16
AGENT = 17
PAIR_CREDITS = 4
NN_ENTRIES = 16
NN_FULL_AT = 11
THREADS = 8
MAILBOX_SIZE = 64
SPILL_ROWS = 64

MASK32 = 0xFFFFFFFF


def tile_of(engine):
    return engine if engine < 8 else 15 - engine


# ============================================================================
# NN registers
# ============================================================================

class NNPort:
    """Inputs of one engine's NN ports in one cycle."""

    def __init__(self, wr_valid=0, wr_put=0, wr_index=0, wr_data=0,
                 rd_get=0, rd_index_a=0, rd_index_b=0):
        self.wr_valid = wr_valid
        self.wr_put = wr_put
        self.wr_index = wr_index
        self.wr_data = wr_data
        self.rd_get = rd_get
        self.rd_index_a = rd_index_a
        self.rd_index_b = rd_index_b


class NNModel:
    """NN register files and FIFOs of all engines.

    Engine K writes engine K + 1 (mod 16). Every input is registered at the
    port first. A write presented in cycle n is written at the end of cycle
    n + 3. Read indices and the get are registered twice, and the data of a
    read presented in cycle m shows in cycle m + 2; a get pops at the end of
    m + 2. Entries start unknown (None).
    """

    def __init__(self):
        self.entry = [[None] * NN_ENTRIES for _ in range(ENGINES)]
        self.head = [0] * ENGINES
        self.tail = [0] * ENGINES
        self.count = [0] * ENGINES
        self.count_history = [[0, 0] for _ in range(ENGINES)]
        self.index_a = [None] * ENGINES
        self.index_b = [None] * ENGINES
        self.get = [0] * ENGINES
        self.in_index_a = [None] * ENGINES
        self.in_index_b = [None] * ENGINES
        self.in_get = [0] * ENGINES
        self.stage0 = [None] * ENGINES
        self.stage1 = [None] * ENGINES
        self.stage2 = [None] * ENGINES
        self.lost_puts = 0

    def outputs(self):
        """Outputs of the current cycle, per engine."""
        result = []
        for k in range(ENGINES):
            if self.get[k]:
                data_a = self.entry[k][self.head[k]]
            elif self.index_a[k] is None:
                data_a = None
            else:
                data_a = self.entry[k][self.index_a[k]]
            data_b = None if self.index_b[k] is None else self.entry[k][self.index_b[k]]
            # Empty while the count is no more than the gets still to pop
            empty = self.count[k] <= self.get[k] + self.in_get[k]
            reader = (k + 1) % ENGINES
            full = self.count_history[reader][1] >= NN_FULL_AT
            result.append({"data_a": data_a, "data_b": data_b, "empty": int(empty), "full": int(full)})
        return result

    def step(self, ports):
        """Ends the current cycle with the inputs presented in it."""
        for r in range(ENGINES):
            count_now = self.count[r]
            pop = self.get[r] and count_now > 0
            if pop:
                self.head[r] = (self.head[r] + 1) % NN_ENTRIES
            land = self.stage2[r]
            put_ok = 0
            if land is not None:
                put, index, data = land
                if not put:
                    self.entry[r][index] = data
                elif count_now < NN_ENTRIES:
                    self.entry[r][self.tail[r]] = data
                    self.tail[r] = (self.tail[r] + 1) % NN_ENTRIES
                    put_ok = 1
                else:
                    self.lost_puts += 1
            self.count[r] = count_now - int(pop) + put_ok
            self.count_history[r] = [count_now, self.count_history[r][0]]
        for r in range(ENGINES):
            writer = ports[(r + ENGINES - 1) % ENGINES]
            self.stage2[r] = self.stage1[r]
            self.stage1[r] = self.stage0[r]
            if writer.wr_valid:
                self.stage0[r] = (writer.wr_put, writer.wr_index, writer.wr_data & MASK32)
            else:
                self.stage0[r] = None
            own = ports[r]
            self.index_a[r] = self.in_index_a[r]
            self.index_b[r] = self.in_index_b[r]
            self.get[r] = self.in_get[r]
            self.in_index_a[r] = own.rd_index_a
            self.in_index_b[r] = own.rd_index_b
            self.in_get[r] = int(bool(own.rd_get))

    def landing_count(self, reader):
        """Count after this cycle's pop and landing put, for a writer that
        wants to avoid a put at a full FIFO."""
        return self.count[reader]


# ============================================================================
# Scoreboard
# ============================================================================

class SBPort:
    """Scoreboard inputs of one engine in one cycle."""

    def __init__(self, wait_valid=0, wait_thread=0, wait_mask=0, wait_nn_empty=0,
                 wait_nn_full=0, clear_valid=0, clear_thread=0, clear_mask=0,
                 post=None):
        self.wait_valid = wait_valid
        self.wait_thread = wait_thread
        self.wait_mask = wait_mask
        self.wait_nn_empty = wait_nn_empty
        self.wait_nn_full = wait_nn_full
        self.clear_valid = clear_valid
        self.clear_thread = clear_thread
        self.clear_mask = clear_mask
        self.post = post


class ScoreboardModel:
    """Signal scoreboard of one engine: 8 threads of 16 signals.

    Wait and clear requests are registered at the port and act in the cycle
    after they are presented; posts act in their own cycle.
    """

    def __init__(self):
        self.request = SBPort()
        self.signals = [0] * THREADS
        self.waiting = [0] * THREADS
        self.mask = [0] * THREADS
        self.on_empty = [0] * THREADS
        self.on_full = [0] * THREADS

    def stall(self):
        return sum(self.waiting[t] << t for t in range(THREADS))

    def step(self, port, nn_empty, nn_full):
        """Ends the cycle. nn_empty and nn_full are the flags seen in it,
        port.post is (thread, signal) of a flit on rx, or None, and the wait
        and clear of port are presented in it."""
        for t in range(THREADS):
            if not self.waiting[t]:
                continue
            hit = self.mask[t] == 0 or (self.signals[t] & self.mask[t]) != 0
            if self.on_empty[t] and nn_empty:
                hit = False
            if self.on_full[t] and nn_full:
                hit = False
            if hit:
                self.waiting[t] = 0
                self.signals[t] &= ~self.mask[t] & 0xFFFF
        request, self.request = self.request, port
        if request.clear_valid:
            self.signals[request.clear_thread] &= ~request.clear_mask & 0xFFFF
        if request.wait_valid:
            t = request.wait_thread
            self.waiting[t] = 1
            self.mask[t] = request.wait_mask & 0xFFFF
            self.on_empty[t] = int(bool(request.wait_nn_empty))
            self.on_full[t] = int(bool(request.wait_nn_full))
        if port.post is not None:
            thread, signal = port.post
            self.signals[thread] |= 1 << signal


# ============================================================================
# Message delivery
# ============================================================================

class Flit:
    def __init__(self, src, dest, serial, thread=0, signal=0):
        self.src = src
        self.dest = dest
        self.serial = serial
        self.thread = thread
        self.signal = signal
        self.spilled = False


class MessageModel:
    """Delivery of flits with credits, ejection slots, spill and return.

    Time is not modelled: the caller decides which event happens next.
    Every method checks the invariants that the specification states.
    """

    def __init__(self, depth=5):
        self.depth = depth
        self.credits = {(s, d): PAIR_CREDITS for s in range(MASTER + 1)
                        for d in range(MASTER + 1) if s != d}
        self.held_credits = {d: [] for d in range(ENGINES)}
        self.eject = {d: [] for d in range(ENGINES)}
        self.outstanding = {d: 0 for d in range(ENGINES)}
        self.agent = {d: [] for d in range(ENGINES)}
        self.return_credits = {d: 0 for d in range(ENGINES)}
        self.lent = {d: 0 for d in range(ENGINES)}
        self.mailbox = []
        self.sent = {}
        self.delivered = {}
        self.err_self = 0
        self.spills = 0
        self.serial = 0

    def send(self, src, dest, thread=0, signal=0):
        """A flit leaves the egress queue. Returns the flit, or None when
        it is discarded or has to wait for a credit."""
        if dest == src or dest > MASTER:
            self.err_self += 1
            return None
        if self.credits[(src, dest)] == 0:
            return None
        self.credits[(src, dest)] -= 1
        self.serial += 1
        flit = Flit(src, dest, self.serial, thread, signal)
        self.sent.setdefault((src, dest), []).append(flit.serial)
        return flit

    def arrive(self, flit):
        """A flit reaches its destination stop."""
        if flit.dest == MASTER:
            assert len(self.mailbox) < MAILBOX_SIZE, "mailbox overflow"
            self.mailbox.append(flit)
            return
        d = flit.dest
        if flit.spilled:
            assert self.lent[d] > 0, "returned flit without a lent slot"
            self.lent[d] -= 1
            self.eject[d].append(flit)
            return
        if len(self.eject[d]) + self.lent[d] < self.depth and self.outstanding[d] == 0:
            self.eject[d].append(flit)
            return
        flit.spilled = True
        self.outstanding[d] += 1
        self.spills += 1
        assert len(self.agent[d]) < SPILL_ROWS, "spill agent overflow"
        self.agent[d].append(flit)

    def agent_return(self, dest):
        """The agent sends the head of an engine's FIFO for a return credit,
        or gives the credit back when the FIFO is empty."""
        if self.return_credits[dest] == 0:
            return None
        self.return_credits[dest] -= 1
        if not self.agent[dest]:
            self.lent[dest] -= 1
            if self.outstanding[dest] > 0:
                self.lend(dest)
            return None
        return self.agent[dest].pop(0)

    def lend(self, dest):
        self.lent[dest] += 1
        self.return_credits[dest] += 1

    def take(self, dest):
        """The engine takes the head of its ejection queue."""
        if not self.eject[dest]:
            return None
        flit = self.eject[dest].pop(0)
        self._check_order(flit)
        if flit.spilled:
            self.outstanding[dest] -= 1
        if self.outstanding[dest] > 0:
            self.held_credits[dest].append(flit.src)
            self.lend(dest)
        else:
            for src in self.held_credits[dest]:
                self.credits[(src, dest)] += 1
            self.held_credits[dest] = []
            self.credits[(flit.src, dest)] += 1
        return flit

    def pop_mailbox(self):
        if not self.mailbox:
            return None
        flit = self.mailbox.pop(0)
        self._check_order(flit)
        self.credits[(flit.src, MASTER)] += 1
        return flit

    def _check_order(self, flit):
        key = (flit.src, flit.dest)
        got = self.delivered.setdefault(key, [])
        assert self.sent[key][len(got)] == flit.serial, "order lost for %s" % (key,)
        got.append(flit.serial)


# ============================================================================
# AXI register map
# ============================================================================

REGISTERS = {
    0x000: ("ID", "RO", 0x52494E47),
    0x004: ("CTRL", "RW", 0x00000001),
    0x008: ("STATUS", "RO", None),
    0x010: ("ERR_SELF", "RO", 0),
    0x014: ("SPILLS", "RO", 0),
    0x018: ("COUNT_CLEAR", "WO", None),
    0x020: ("RX_WORD0", "RO", 0),
    0x024: ("RX_WORD1", "RO", 0),
    0x028: ("RX_WORD2", "RO", 0),
    0x02C: ("RX_WORD3", "RO", 0),
    0x030: ("RX_WORD4", "RO", 0),
    0x034: ("RX_POP", "WO", None),
    0x040: ("TX_WORD0", "RW", 0),
    0x044: ("TX_WORD1", "RW", 0),
    0x048: ("TX_WORD2", "RW", 0),
    0x04C: ("TX_WORD3", "RW", 0),
    0x050: ("TX_WORD4", "RW", 0),
    0x054: ("TX_SEND", "WO", None),
}

OKAY = 0
SLVERR = 2


class RegisterModel:
    """AXI4-Lite registers as seen by the master."""

    def __init__(self):
        self.ctrl = 1
        self.tx_words = [0] * 5
        self.err_self = 0
        self.spills = 0
        self.tx_dropped = 0
        self.tx_busy = 0
        self.me_on = 1
        self.me_busy = 0
        self.mailbox = []

    def status(self):
        return (self.me_on | self.me_busy << 1 | self.tx_busy << 2
                | self.tx_dropped << 3 | len(self.mailbox) << 8)

    def read(self, addr):
        offset = addr & 0xFFC
        if offset not in REGISTERS:
            return 0, SLVERR
        name = REGISTERS[offset][0]
        if name == "ID":
            return 0x52494E47, OKAY
        if name == "CTRL":
            return self.ctrl, OKAY
        if name == "STATUS":
            return self.status(), OKAY
        if name == "ERR_SELF":
            return self.err_self, OKAY
        if name == "SPILLS":
            return self.spills, OKAY
        if name.startswith("RX_WORD"):
            if not self.mailbox:
                return 0, OKAY
            word = int(name[-1])
            return (self.mailbox[0] >> (32 * word)) & MASK32, OKAY
        if name.startswith("TX_WORD"):
            return self.tx_words[int(name[-1])], OKAY
        return 0, OKAY

    def write(self, addr, data, strb=0xF):
        offset = addr & 0xFFC
        if offset not in REGISTERS:
            return SLVERR
        name, kind, _ = REGISTERS[offset]
        if kind == "RW":
            mask = 0
            for byte in range(4):
                if strb >> byte & 1:
                    mask |= 0xFF << (8 * byte)
            if name == "CTRL":
                self.ctrl = (self.ctrl & ~mask | data & mask) & 1
            else:
                i = int(name[-1])
                self.tx_words[i] = (self.tx_words[i] & ~mask | data & mask) & MASK32
        elif kind == "WO" and strb != 0:
            if name == "COUNT_CLEAR":
                self.count_clear()
            elif name == "RX_POP":
                if self.mailbox:
                    self.mailbox.pop(0)
            elif name == "TX_SEND":
                self.tx_send()
        return OKAY

    def count_clear(self, events_err=0, events_spill=0):
        """COUNT_CLEAR; events of the same cycle are what remains."""
        self.err_self = events_err
        self.spills = events_spill
        self.tx_dropped = 0

    def event(self, err=0, spill=0):
        self.err_self = min(self.err_self + err, MASK32)
        self.spills = min(self.spills + spill, MASK32)

    def tx_send(self):
        if self.tx_busy or not self.me_on:
            self.tx_dropped = 1
            return False
        dest = self.tx_words[0] & 0x1F
        if dest == MASTER:
            self.event(err=1)
            return False
        self.tx_busy = 1
        return True

    def mailbox_write(self, flit, pop=False):
        """A mailbox write, with a pop in the same cycle."""
        was_empty = not self.mailbox
        self.mailbox.append(flit)
        if pop and not was_empty:
            self.mailbox.pop(0)

    def reset_axi(self):
        self.ctrl = 1
        self.tx_words = [0] * 5
        self.tx_dropped = 0

    def reset_clk(self):
        self.err_self = 0
        self.spills = 0
        self.mailbox = []
        self.tx_busy = 0
