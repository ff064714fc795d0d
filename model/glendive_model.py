"""Cycle-level, bit-exact model of the Glendive compute domain."""

ID_BASE = 0x474C01

CTRL = 0x010
STATUS = 0x014
RX_OVERRUNS = 0x018
ACT_DELAY = 0x01C
CHAIN_POS = 0x020
REPORT_TAG = 0x024
SHADOW = 0x100
STAGED = 0x200
ACTIVE = 0x300
REPORT = 0x400

LATENCY = 16
REPORT_TRANSFERS = 7
QUEUE_PLACES = 2


# arithmetic of the specification

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def round_half_even(total):
    quotient = total >> 8
    remainder = total - 256 * quotient
    if remainder > 128 or (remainder == 128 and quotient & 1):
        quotient += 1
    return quotient


def combine(total):
    return sat(round_half_even(total), 12)


def fold(y):
    return ((y + 1024) % 2048) - 1024


def slice_rail(f, m):
    """Decision field (6 bits, left-aligned), error and decision value of one rail."""
    h = 11 - m
    region = f >> h
    dec = (region % (1 << m)) << (6 - m)
    centre = region * (1 << h) + (1 << (h - 1))
    return dec, f - centre, centre // 16


def clamp_staged(shadow):
    return max(-2047, min(2047, rnd(shadow, 8)))


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def mul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def word_index(branch, tap, rail):
    return (branch * 16 + tap) * 2 + rail


class Glendive:
    """One call of step() is one rising edge of clk.

    The arguments of step() are the inputs sampled at that edge, and the attributes
    afterwards hold the registers as loaded at that edge. A host write passed to step()
    commits at that edge, and read() returns what a read sampling at the next edge sees.
    """

    def __init__(self, taps=12):
        if taps not in (4, 8, 12, 16):
            raise ValueError("TAPS must be 4, 8, 12 or 16")
        self.taps = taps
        self.edge = -1

        # pass-through registers, no reset
        self.frm_out = 0
        self.rpt_in = (0, 0, 0, 0)
        self.rpt_out = (0, 0, 0, 0)

        self.sym_events = []
        self.rpt_events = []
        self.frm_events = []
        self.reset()

    # reset state of every register with a reset

    def reset(self):
        taps = self.taps
        self.lms_en = 0
        self.pc_en = 0
        self.act_en = 0
        self.qam_m = 6
        self.lms_step = 0
        self.pc_step = 0
        self.rx_overrun = 0
        self.rpt_overrun = 0
        self.rx_overruns = 0
        self.overrun_seen = 0
        self.act_delay = 0
        self.chain_pos = 0
        self.act_count = 0
        self.report_tag = 0
        self.report = [(0, 0)] * 6

        self.shadow = [[[0, 0] for _ in range(taps)] for _ in range(2)]
        self.staged = [[(0, 0)] * taps for _ in range(2)]
        self.active = [[(0, 0)] * taps for _ in range(2)]

        self.queue = []
        self.activations = []
        self.ignored_strobes = []

        self.samples = [[], []]
        self.accepted = []
        self.in_flight = []
        self.group = 0
        self.lms_ops = []

        self.accumulators = [(0, 0)] * 6
        self.decisions = [(0, 0)] * 6
        self.pc_ops = []

        self.own_transfers = []

        self.sym_valid = 0
        self.sym = (0, 0, 0, 0)

    # one rising edge of clk

    def step(self, rx_valid=0, rx0=(0, 0), rx1=(0, 0), frm_in=0,
             rpt_in=(0, 0, 0, 0), write=None, in_reset=False):
        edge = self.edge + 1
        self.edge = edge

        # chain output, then the input register behind it
        forwarded = self.rpt_in
        leaving = bool(self.own_transfers)
        if forwarded[0]:
            out = forwarded
        elif self.own_transfers and not in_reset:
            first, data = self.own_transfers.pop(0)
            out = (1, first, self.chain_pos, data)
        else:
            out = (0, 0, 0, 0)
        self.rpt_out = out
        if out[0]:
            self.rpt_events.append((edge, out[1], out[2], out[3]))
        self.rpt_in = tuple(rpt_in)

        self.frm_out = frm_in
        if frm_in:
            self.frm_events.append(edge)

        if in_reset:
            self.reset()
            return

        # activation decision from the state before this edge
        # Only the oldest pending activation can take place, so the next one comes an edge later at
        # the earliest.
        activate = (bool(self.queue) and edge >= self.queue[0]["due"] and
                    not any(edge - k in (2, 3, 4) for k in self.accepted[-3:]))
        if activate:
            shadow_before = [[tuple(c) for c in bank] for bank in self.shadow]
            staged_before = [list(bank) for bank in self.staged]
            taps_before = [(p[0] >> 8, p[1] >> 8) for p in self.accumulators]

        strobe = frm_in and self.act_en
        delay = self.act_delay

        last = self.accepted[-1] if self.accepted else None
        accept = rx_valid and (last is None or edge - last >= 4)
        overrun = rx_valid and not accept

        m = self.qam_m
        lms_en, lms_step = self.lms_en, self.lms_step
        pc_en, pc_step = self.pc_en, self.pc_step

        # symbol leaving the slicer at this edge
        output = None
        if self.in_flight and self.in_flight[0]["edge"] + LATENCY == edge:
            output = self.in_flight.pop(0)

        # host write commits
        clear_rx = clear_rpt = False
        if write is not None:
            clear_rx, clear_rpt = self._host_write(edge, write[0], write[1])

        # LMS and postcursor write-backs
        remaining = []
        for op in self.lms_ops:
            if op["write"] == edge:
                coefficient = self.shadow[op["branch"]][op["tap"]]
                for rail in range(2):
                    if not op["cancel"][rail]:
                        coefficient[rail] = sat(op["value"][rail] - op["delta"][rail], 20)
            else:
                remaining.append(op)
        self.lms_ops = remaining
        remaining = []
        for op in self.pc_ops:
            if op["write"] == edge:
                self.accumulators = [
                    (sat(p[0] + d[0], 24), sat(p[1] + d[1], 24))
                    for p, d in zip(self.accumulators, op["delta"])]
            else:
                remaining.append(op)
        self.pc_ops = remaining

        # activation
        if activate:
            taken = self.queue.pop(0)
            self.active = staged_before
            self.act_count = (self.act_count + 1) & 0xFFFF
            # a dropped report keeps the staged bank, so both ends stay paired
            if not leaving:
                self.staged = [[(clamp_staged(c[0]), clamp_staged(c[1])) for c in bank]
                               for bank in shadow_before]
                self.report_tag = (self.act_count + 1) & 0xFFFF
                self.report = taps_before
                transfers = [(1, self.report_tag)]
                for tap in taps_before:
                    transfers.append((0, (tap[1] & 0xFFFF) << 16 | tap[0] & 0xFFFF))
                self.own_transfers = transfers
            # edge, count, report sent, due edge, strobe edge
            self.activations.append((edge, self.act_count, not leaving, taken["due"], taken["strobe"]))

        # sticky flags, an event wins over a clear at the same edge
        if clear_rpt:
            self.rpt_overrun = 0
        if activate and leaving:
            self.rpt_overrun = 1
        if clear_rx:
            self.rx_overrun = 0
            self.rx_overruns = 0
        # an offer dropped at edge k shows in the flag and count at k + 1
        if self.overrun_seen:
            self.rx_overrun = 1
            self.rx_overruns = min(self.rx_overruns + 1, 65535)
        self.overrun_seen = int(bool(overrun))

        # a strobe finds the activations still pending after this edge
        if strobe and len(self.queue) < QUEUE_PLACES:
            self.queue.append({"strobe": edge, "due": edge + 1 + delay})
        elif strobe:
            self.ignored_strobes.append(edge)

        # input stage
        if accept:
            self.samples[0].append(tuple(rx0))
            self.samples[1].append(tuple(rx1))
            n = len(self.samples[0]) - 1
            self.accepted.append(edge)
            self.accepted = self.accepted[-4:]
            self.in_flight.append({"n": n, "edge": edge, "sum": None})

        # FFE with the bank in force after the edge that follows acceptance
        for symbol in self.in_flight:
            if symbol["edge"] == edge - 1:
                symbol["sum"] = self._ffe(symbol["n"])

        # slicer, LMS and postcursor scheduling
        if output is not None:
            self._output(edge, output, m, lms_en, lms_step, pc_en, pc_step)
        else:
            self.sym_valid = 0

        # LMS reads between this edge and the next
        for op in self.lms_ops:
            if op["read"] == edge:
                op["value"] = tuple(self.shadow[op["branch"]][op["tap"]])

    def _ffe(self, n):
        total = [0, 0]
        for branch in range(2):
            history = self.samples[branch]
            for tap in range(self.taps):
                if n - tap < 0:
                    break
                product = mul(self.active[branch][tap], history[n - tap])
                assert abs(product[0]) < 1 << 21 and abs(product[1]) < 1 << 21
                total[0] += product[0]
                total[1] += product[1]
        return tuple(total)

    def _output(self, edge, symbol, m, lms_en, lms_step, pc_en, pc_step):
        n = symbol["n"]
        y = (combine(symbol["sum"][0]), combine(symbol["sum"][1]))
        dec_i, e_i, v_i = slice_rail(fold(y[0]), m)
        dec_q, e_q, v_q = slice_rail(fold(y[1]), m)
        error = (e_i, e_q)
        value = (v_i, v_q)

        self.sym_valid = 1
        self.sym = (y[0], y[1], dec_i, dec_q)
        self.sym_events.append((edge, y[0], y[1], dec_i, dec_q))

        if lms_en:
            for i in range(4):
                j = 4 * self.group + i
                branch, tap = divmod(j, self.taps)
                x = self.samples[branch][n - tap] if n - tap >= 0 else (0, 0)
                product = mul_conj(error, x)
                delta = (rnd(product[0], lms_step + 2), rnd(product[1], lms_step + 2))
                self.lms_ops.append({"branch": branch, "tap": tap, "read": edge + i,
                                     "write": edge + 6 + i, "delta": delta,
                                     "value": None, "cancel": [False, False]})
            self.group = (self.group + 1) % (self.taps // 2)

        if pc_en:
            delta = []
            for past in self.decisions:
                product = mul_conj(error, past)
                delta.append((rnd(product[0], pc_step), rnd(product[1], pc_step)))
            self.pc_ops.append({"write": edge + 7, "delta": delta})
        self.decisions = [value] + self.decisions[:5]

    # register map of the compute domain

    def _coefficient(self, address, base):
        w = (address - base) >> 2
        branch, rest = divmod(w, 32)
        tap, rail = divmod(rest, 2)
        if address & 3 or tap >= self.taps:
            raise KeyError("unmapped address 0x%03x" % address)
        return branch, tap, rail

    def _host_write(self, edge, address, data):
        clear_rx = clear_rpt = False
        if address == CTRL:
            self.lms_en = data & 1
            self.pc_en = (data >> 1) & 1
            self.act_en = (data >> 2) & 1
            self.qam_m = min(6, max(1, (data >> 4) & 7))
            self.lms_step = (data >> 8) & 15
            self.pc_step = (data >> 12) & 15
        elif address == STATUS:
            clear_rx = bool(data & 1)
            clear_rpt = bool(data & 2)
        elif address == ACT_DELAY:
            self.act_delay = data & 63
        elif address == CHAIN_POS:
            self.chain_pos = data & 15
        elif SHADOW <= address < SHADOW + 0x100:
            branch, tap, rail = self._coefficient(address, SHADOW)
            self.shadow[branch][tap][rail] = signed(data, 20)
            for op in self.lms_ops:
                if (op["branch"], op["tap"]) == (branch, tap) and op["read"] < edge <= op["write"]:
                    op["cancel"][rail] = True
        elif address in (RX_OVERRUNS, REPORT_TAG, 0x000, 0x004):
            pass
        elif STAGED <= address < STAGED + 0x100:
            self._coefficient(address, STAGED)
        elif ACTIVE <= address < ACTIVE + 0x100:
            self._coefficient(address, ACTIVE)
        elif REPORT <= address < REPORT + 48 and not address & 3:
            pass
        else:
            raise KeyError("unmapped address 0x%03x" % address)
        return clear_rx, clear_rpt

    @property
    def act_pending(self):
        return int(bool(self.queue))

    def read(self, address):
        if address == 0x000:
            return (ID_BASE << 8) | self.taps
        if address == 0x004:
            return 1
        if address == CTRL:
            return (self.lms_en | self.pc_en << 1 | self.act_en << 2 | self.qam_m << 4 |
                    self.lms_step << 8 | self.pc_step << 12)
        if address == STATUS:
            return (self.rx_overrun | self.rpt_overrun << 1 | self.act_pending << 2 |
                    self.act_count << 16)
        if address == RX_OVERRUNS:
            return self.rx_overruns
        if address == ACT_DELAY:
            return self.act_delay
        if address == CHAIN_POS:
            return self.chain_pos
        if address == REPORT_TAG:
            return self.report_tag
        if SHADOW <= address < SHADOW + 0x100:
            branch, tap, rail = self._coefficient(address, SHADOW)
            return self.shadow[branch][tap][rail] & 0xFFFFFFFF
        if STAGED <= address < STAGED + 0x100:
            branch, tap, rail = self._coefficient(address, STAGED)
            return self.staged[branch][tap][rail] & 0xFFFFFFFF
        if ACTIVE <= address < ACTIVE + 0x100:
            branch, tap, rail = self._coefficient(address, ACTIVE)
            return self.active[branch][tap][rail] & 0xFFFFFFFF
        if REPORT <= address < REPORT + 48 and not address & 3:
            index = (address - REPORT) >> 2
            return self.report[index // 2][index % 2] & 0xFFFFFFFF
        raise KeyError("unmapped address 0x%03x" % address)

    def addresses(self):
        """Every readable address of the compute domain for this TAPS."""
        result = [CTRL, STATUS, RX_OVERRUNS, ACT_DELAY, CHAIN_POS, REPORT_TAG]
        for base in (SHADOW, STAGED, ACTIVE):
            for branch in range(2):
                for tap in range(self.taps):
                    for rail in range(2):
                        result.append(base + 4 * word_index(branch, tap, rail))
        result += [REPORT + 4 * index for index in range(12)]
        return result

    def quiet(self):
        return not (self.in_flight or self.lms_ops or self.pc_ops or self.own_transfers or
                    self.queue)
