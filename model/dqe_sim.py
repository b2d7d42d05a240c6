# =============================================================================
# dqe_sim.py : cycle model of the Yarrow-DQE data path
# =============================================================================

import random
from collections import deque
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

CORE_PS           = 941
LINK_PS           = 1250
CHANNELS          = 4
PCS               = 8
QUEUES            = 64
SLOTS             = 32
WORDS             = 16
PAGE_WORDS        = 128
BEATS             = 32
BANKS             = 8
CREDIT_FIFO_DEPTH = 8
TAG_FIFO_DEPTH    = 32
RETURN_FIFO_DEPTH = 8

# Refresh-busy passes the capture flop, a two-flop synchronizer and the
# registered issue hold, so the first phy edge that can no longer issue is
# the fourth after the capture edge.
REFRESH_REACTION_EDGES = 4

# A report is registered in the register block and again in the slot table
# before it is written into the slot's damage mark, which is seen three
# cycles after stat_ded.
MARK_DELAY = 3


class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Settings and records
# -----------------------------------------------------------------------------

@dataclass
class Config:
    seed:               int = 1
    req_queue_depth:    int = 16
    read_latency_ns:    float = 400.0
    controller_credits: int = 32
    egress_fifo_depth:  int = 8
    lane_requests:      int = 5
    lane_window:        int = 8
    request_stage:      bool = True
    strict_order:       bool = False
    single_pass:        bool = False
    credits:            list = field(default_factory=list)
    credit_gap:         int = 1
    credit_start:       int = 8
    offsets:            list = None
    free_slots:         list = None
    rd_phase_ps:        list = None
    phy_phase_ps:       list = None
    return_start_ps:    list = None
    refresh:            list = field(default_factory=list)
    egr_ready:          object = None
    uncorrectable:      set = field(default_factory=set)
    max_cycles:         int = 400000


class Page:
    __slots__ = ("number", "queue", "pointer", "slot", "offset", "frag_of_pc",
                 "last_write", "last_word", "complete", "first_decided",
                 "first_read", "first_valid", "end_taken", "error_out")

    def __init__(self, number, queue, pointer, slot, offset):
        self.number = number
        self.queue = queue
        self.pointer = pointer
        self.slot = slot
        self.offset = offset
        self.frag_of_pc = [(pc - offset) % PCS for pc in range(PCS)]
        self.last_write = None
        self.last_word = None
        self.complete = None
        self.first_decided = None
        self.first_read = None
        self.first_valid = None
        self.end_taken = None
        self.error_out = set()


class Lane:
    def __init__(self):
        self.words = []
        self.ready = []
        self.freed = []
        self.head = 0
        self.requests = []
        self.held = []
        self.grant = None
        self.write = None
        self.returns = deque()
        self.secded = deque()
        self.fifo_writes = 0
        self.fifo_reads_seen = deque()
        self.fifo_reads_counted = 0
        self.fifo_peak = 0
        self.fragment_words = 0
        self.peak = 0


# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

class Model:
    def __init__(self, config):
        self.config = config
        rng = random.Random(config.seed)
        self.rd_phase = list(config.rd_phase_ps or
                             [rng.randrange(LINK_PS) for _ in range(PCS)])
        self.phy_phase = list(config.phy_phase_ps or
                              [rng.randrange(LINK_PS) for _ in range(CHANNELS)])
        self.latency_ps = round(config.read_latency_ns * 1000)
        self.return_start = list(config.return_start_ps or [0] * PCS)
        self.egr_ready = config.egr_ready or (lambda cycle: True)

        # credit intake and stripe scheduler
        self.source = deque(config.credits)
        self.credit_fifo = deque()
        self.crd_ready = True
        self.next_credit = config.credit_start
        self.offsets = list(config.offsets or [0] * QUEUES)
        slots = config.free_slots or list(range(SLOTS))
        self.free = deque((0, slot) for slot in slots)
        self.order = deque()
        self.pages = []
        self.sched_page = None
        self.sched_pending = 0
        self.req_ready = [True] * CHANNELS
        self.stall_cycles = 0

        # request queues, both ends
        self.queue = [deque() for _ in range(PCS)]
        self.pushes = [0] * PCS
        self.pops_seen = [0] * PCS
        self.pop_visible = [deque() for _ in range(PCS)]
        self.tags = [0] * PCS
        self.queue_peak = [0] * PCS

        # command issue and controller
        self.next_edge = [0 if phase > 0 else 1 for phase in self.phy_phase]
        self.last_served = [1] * CHANNELS
        self.credits = [config.controller_credits] * PCS
        self.credit_returns = [deque() for _ in range(PCS)]
        self.lane_free = [0] * PCS
        self.holds = [self._hold_windows(pc) for pc in range(PCS)]
        self.hold_index = [0] * PCS
        self.after_rise = 0

        # return lanes
        self.lanes = [Lane() for _ in range(PCS)]
        self.granted_last = [None] * PCS
        self.granted_before = [None] * PCS

        # banks and slot table
        self.memory = {}
        self.slot_words = [0] * SLOTS
        self.writes = 0
        self.arrivals = 0
        self.first_arrival = None
        self.last_arrival = None
        self.writes_at_last_arrival = 0

        # damage marks
        self.damage = [False] * SLOTS
        self.marks = {}
        self.reports = {}

        # egress
        self.plan = {}
        self.read_data = {}
        self.egress_page = None
        self.egress_beat = 0
        self.decided = 0
        self.pops_known = 0
        self.out_fifo = deque()
        self.next_out = (0, 0)
        self.pages_out = 0

        self.cycle = 0

    # -------------------------------------------------------------------------
    # Clock-domain helpers
    # -------------------------------------------------------------------------

    @staticmethod
    def core_visible(time_ps):
        # first core edge after the change, then the second synchronizer flop
        return time_ps // CORE_PS + 2

    def phy_usable(self, channel, time_ps):
        # two synchronizer flops, then the issue decision at the next edge
        return (time_ps - self.phy_phase[channel]) // LINK_PS + 3

    def rd_edge_at_or_after(self, pc, time_ps):
        phase = self.rd_phase[pc]
        index = -((phase - time_ps) // LINK_PS)
        return phase + index * LINK_PS

    def _hold_windows(self, pc):
        channel = pc // 2
        phase = self.rd_phase[pc]
        phy = self.phy_phase[channel]
        windows = []
        for refresh_pc, start, end in sorted(self.config.refresh, key=lambda r: r[1]):
            if refresh_pc != pc:
                continue
            first_busy = self.rd_edge_at_or_after(pc, start)
            first_clear = self.rd_edge_at_or_after(pc, end)
            hold_from = (first_busy - phy) // LINK_PS + REFRESH_REACTION_EDGES
            hold_to = (first_clear - phy) // LINK_PS + REFRESH_REACTION_EDGES
            windows.append([hold_from, hold_to, start, 0])
        return windows

    # -------------------------------------------------------------------------
    # Command issue, controller and return lane (phy and rd domains)
    # -------------------------------------------------------------------------

    def held(self, pc, edge, time_ps):
        windows = self.holds[pc]
        index = self.hold_index[pc]
        while index < len(windows) and windows[index][1] <= edge:
            index += 1
        self.hold_index[pc] = index
        if index == len(windows):
            return False
        window = windows[index]
        if edge >= window[0]:
            return True
        if time_ps >= window[2]:
            window[3] += 1
            self.after_rise = max(self.after_rise, window[3])
        return False

    def phy_edge(self, channel, edge, time_ps):
        candidates = []
        for lane_bit in (1 - self.last_served[channel], self.last_served[channel]):
            pc = 2 * channel + lane_bit
            returns = self.credit_returns[pc]
            while returns and returns[0] <= edge:
                returns.popleft()
                self.credits[pc] += 1
            queue = self.queue[pc]
            if queue and queue[0][0] <= edge and self.credits[pc] > 0:
                candidates.append((pc, lane_bit))

        for pc, lane_bit in candidates:
            if self.held(pc, edge, time_ps):
                continue
            _, page, frag = self.queue[pc].popleft()
            self.pop_visible[pc].append(self.core_visible(time_ps))
            self.credits[pc] -= 1
            self.last_served[channel] = lane_bit
            self.controller(pc, channel, page, frag, time_ps)
            return

    def controller(self, pc, channel, page, frag, command_ps):
        start = max(command_ps + self.latency_ps, self.lane_free[pc],
                    self.return_start[pc])
        first = self.rd_edge_at_or_after(pc, start)
        self.lane_free[pc] = first + WORDS * LINK_PS

        # the credit comes back with the first word
        self.credit_returns[pc].append(self.phy_usable(channel, first + LINK_PS))

        slot = page.slot
        address = slot * 8 + frag
        lane = self.lanes[pc]
        for word in range(WORDS):
            capture = first + word * LINK_PS
            fifo_write = capture + LINK_PS
            entry = (page, frag, word, (word + frag + slot) % BANKS, word >> 3,
                     address)
            lane.returns.append((self.core_visible(fifo_write), fifo_write,
                                 entry))

    # -------------------------------------------------------------------------
    # Write crossbar
    # -------------------------------------------------------------------------

    def crossbar(self, cycle):
        reads = self.plan.get(cycle + 2)
        blocked = reads[2] if reads else ()
        oldest_cells = []
        cells = []
        for lane_id, lane in enumerate(self.lanes):
            # The request stage hands over the lane's requests of the cycle
            # before, which can still name the grants of t-1 and t-2.
            if self.config.request_stage:
                requests = lane.held
                masked = (self.granted_last[lane_id],
                          self.granted_before[lane_id])
            else:
                requests = lane.requests
                masked = (self.granted_last[lane_id],)
            oldest = None
            wanted = {}
            for index in requests:
                if index in masked:
                    continue
                entry = lane.words[index]
                if (entry[3], entry[4]) in blocked:
                    if oldest is None:
                        oldest = {}
                    if self.config.strict_order:
                        break
                    continue
                if oldest is None:
                    oldest = {entry[3]: index}
                if entry[3] not in wanted:
                    wanted[entry[3]] = index
                if self.config.strict_order:
                    break
            oldest_cells.append(oldest or {})
            cells.append(wanted)

        # two passes of the wrapped wavefront, diagonal d holds
        # (lane, (lane + d) mod 8): each lane's oldest request first,
        # then every request of the lanes and banks still free
        grants = [None] * PCS
        lane_free = [True] * PCS
        bank_free = [True] * BANKS
        first = cycle % BANKS
        passes = (cells,) if self.config.single_pass else (oldest_cells, cells)
        for offered in passes:
            for step in range(BANKS):
                diagonal = (first + step) % BANKS
                for lane_id in range(PCS):
                    if not lane_free[lane_id]:
                        continue
                    bank = (lane_id + diagonal) % BANKS
                    if bank_free[bank] and bank in offered[lane_id]:
                        grants[lane_id] = offered[lane_id][bank]
                        lane_free[lane_id] = False
                        bank_free[bank] = False
        self.granted_before = self.granted_last
        self.granted_last = grants
        return grants

    # -------------------------------------------------------------------------
    # Bank writes and slot word counts
    # -------------------------------------------------------------------------

    def bank_writes(self, cycle, reads_now):
        banks_used = set()
        for lane in self.lanes:
            if lane.write is None:
                continue
            page, frag, word, bank, half, address = lane.write
            if bank in banks_used:
                raise ModelError(f"cycle {cycle}: two writes to bank {bank}")
            if (bank, half) in reads_now:
                raise ModelError(f"cycle {cycle}: write meets read on "
                                 f"bank {bank} half {half}")
            banks_used.add(bank)
            self.memory[(bank, half, address)] = (page.number, frag, word)
            self.writes += 1
            if self.reports:
                report = self.reports.get((page.number, frag, word))
                if report is not None:
                    report[2] = cycle

            # registered write event, count, then the complete flag
            slot = page.slot
            self.slot_words[slot] += 1
            if self.slot_words[slot] == PAGE_WORDS:
                page.last_write = cycle
                page.last_word = (frag, word)
                page.complete = cycle + 2

    # -------------------------------------------------------------------------
    # Egress reader
    # -------------------------------------------------------------------------

    def egress_read(self, cycle):
        reads = self.plan.pop(cycle, None)
        if reads is None:
            return
        page, beat, _, error = reads
        if beat == 0:
            page.first_read = cycle
        frag = beat // 4
        for index in range(4):
            word = 4 * (beat % 4) + index
            key = ((word + frag + page.slot) % BANKS, word >> 3,
                   page.slot * 8 + frag)
            if self.memory.get(key) != (page.number, frag, word):
                raise ModelError(f"cycle {cycle}: page {page.number} beat "
                                 f"{beat} read {self.memory.get(key)}")
        self.read_data[cycle + 1] = (page, beat, error)
        if beat == BEATS - 1:
            self.free.append((cycle + 1, page.slot))
            self.damage[page.slot] = False

    def egress_output(self, cycle):
        ready = self.egr_ready(cycle)
        popped = 0
        if self.out_fifo:
            page, beat, error = self.out_fifo[0]
            if beat == 0 and page.first_valid is None:
                page.first_valid = cycle
            if ready:
                self.out_fifo.popleft()
                page.error_out.add(error)
                if (page.number, beat) != self.next_out:
                    raise ModelError(f"cycle {cycle}: beat {beat} of page "
                                     f"{page.number}, expected {self.next_out}")
                popped = 1
                if beat == BEATS - 1:
                    page.end_taken = cycle
                    self.pages_out += 1
                    self.next_out = (page.number + 1, 0)
                else:
                    self.next_out = (page.number, beat + 1)

        arriving = self.read_data.pop(cycle, None)
        if arriving is not None:
            self.out_fifo.append(arriving)
        if len(self.out_fifo) > self.config.egress_fifo_depth:
            raise ModelError(f"cycle {cycle}: output FIFO overflow")
        return popped

    def egress_decide(self, cycle):
        if self.egress_page is None:
            if not self.order or self.order[0][0] > cycle:
                return
            self.egress_page = self.order.popleft()[1]
            self.egress_beat = 0
        page = self.egress_page
        if page.complete is None or page.complete > cycle:
            return
        if self.decided - self.pops_known >= self.config.egress_fifo_depth:
            return

        beat = self.egress_beat
        frag = beat // 4
        half = 1 if beat % 4 >= 2 else 0
        srams = {((4 * (beat % 4) + index + frag + page.slot) % BANKS, half)
                 for index in range(4)}
        error = self.damage[page.slot]
        self.plan[cycle + 3] = (page, beat, srams, error)
        if beat == 0:
            page.first_decided = cycle
        self.decided += 1
        self.egress_beat += 1
        if self.egress_beat == BEATS:
            self.egress_page = None

    # -------------------------------------------------------------------------
    # Lane buffers
    # -------------------------------------------------------------------------

    def lane_step(self, lane_id, cycle, grant):
        lane = self.lanes[lane_id]

        # granted word into the write register
        if lane.grant is not None:
            lane.write = lane.words[lane.grant]
            lane.freed[lane.grant] = True
        else:
            lane.write = None
        lane.grant = grant
        while lane.head < len(lane.words) and lane.freed[lane.head]:
            lane.head += 1

        # return FIFO read, one word a cycle
        if lane.returns and lane.returns[0][0] <= cycle:
            _, fifo_write, entry = lane.returns.popleft()
            self.return_fifo_read(lane_id, cycle, fifo_write)
            lane.secded.append((cycle + 3, entry))
            lane.fragment_words += 1
            if lane.fragment_words == WORDS:
                lane.fragment_words = 0
                self.tags[lane_id] -= 1

        # SEC-DED output into the lane buffer
        while lane.secded and lane.secded[0][0] <= cycle + 1:
            ready, entry = lane.secded.popleft()
            lane.words.append(entry)
            lane.ready.append(ready)
            lane.freed.append(False)
            self.arrivals += 1
            if self.first_arrival is None:
                self.first_arrival = cycle
            self.last_arrival = cycle
            self.writes_at_last_arrival = self.writes
            if self.config.uncorrectable:
                self.report_uncorrectable(entry, cycle)

        lane.peak = max(lane.peak, len(lane.words) - lane.head)

        # requests for the next cycle, the last ones into the request stage
        # Word order offers the oldest word that no mask hides, so its window
        # covers the masked grants and one word more.
        if self.config.strict_order:
            count = window = 3 if self.config.request_stage else 2
        else:
            count, window = self.config.lane_requests, self.config.lane_window
        lane.held = lane.requests
        requests = []
        index = lane.head
        limit = min(lane.head + window, len(lane.words))
        while index < limit and len(requests) < count:
            if lane.ready[index] > cycle:
                break
            if not lane.freed[index]:
                requests.append(index)
            index += 1
        lane.requests = requests

    def report_uncorrectable(self, entry, cycle):
        page, frag, word = entry[:3]
        key = (page.number, frag, word)
        if key not in self.config.uncorrectable:
            return
        mark = cycle + MARK_DELAY
        self.marks.setdefault(mark, []).append(page.slot)
        self.reports[key] = [cycle, mark, None]

    def return_fifo_read(self, lane_id, cycle, fifo_write):
        # Occupancy is taken as the write side sees it, through the read
        # pointer's synchronizer, because the lane has no back-pressure.
        lane = self.lanes[lane_id]
        pointer_change = (cycle + 1) * CORE_PS
        phase = self.rd_phase[lane_id]
        first = (pointer_change - phase) // LINK_PS + 1
        lane.fifo_reads_seen.append(phase + (first + 2) * LINK_PS)
        lane.fifo_writes += 1
        seen = lane.fifo_reads_seen
        while seen and seen[0] <= fifo_write:
            seen.popleft()
            lane.fifo_reads_counted += 1
        occupancy = lane.fifo_writes - lane.fifo_reads_counted
        if occupancy > RETURN_FIFO_DEPTH:
            raise ModelError(f"cycle {cycle}: return FIFO overflow on lane "
                             f"{lane_id}")
        lane.fifo_peak = max(lane.fifo_peak, occupancy)

    # -------------------------------------------------------------------------
    # Credit intake, scheduler and request fan-out
    # -------------------------------------------------------------------------

    def front_end(self, cycle):
        for pc in range(PCS):
            visible = self.pop_visible[pc]
            while visible and visible[0] <= cycle:
                visible.popleft()
                self.pops_seen[pc] += 1

        # partitions take the request
        if self.sched_page is not None:
            waiting = False
            for channel in range(CHANNELS):
                if not self.sched_pending & (1 << channel):
                    continue
                if self.req_ready[channel]:
                    self.accept(channel, self.sched_page, cycle)
                    self.sched_pending &= ~(1 << channel)
                else:
                    waiting = True
            if waiting:
                self.stall_cycles += 1
            if not self.sched_pending:
                self.sched_page = None

        # registered req_ready
        for channel in range(CHANNELS):
            ready = True
            for pc in (2 * channel, 2 * channel + 1):
                held = self.pushes[pc] - self.pops_seen[pc]
                self.queue_peak[pc] = max(self.queue_peak[pc], held)
                if held >= self.config.req_queue_depth or self.tags[pc] >= TAG_FIFO_DEPTH:
                    ready = False
            self.req_ready[channel] = ready

        # slot allocation
        if (self.sched_page is None and self.credit_fifo
                and self.credit_fifo[0][0] <= cycle
                and self.free and self.free[0][0] <= cycle):
            _, queue, pointer = self.credit_fifo.popleft()
            _, slot = self.free.popleft()
            offset = self.offsets[queue]
            self.offsets[queue] = (offset + 1) % PCS
            page = Page(len(self.pages), queue, pointer, slot, offset)
            self.pages.append(page)
            self.slot_words[slot] = 0
            self.order.append((cycle + 1, page))
            self.sched_page = page
            self.sched_pending = (1 << CHANNELS) - 1

        # credit port
        if (self.source and self.crd_ready and cycle >= self.next_credit):
            queue, pointer = self.source.popleft()
            self.credit_fifo.append((cycle + 2, queue, pointer))
            self.next_credit = cycle + self.config.credit_gap
        self.crd_ready = len(self.credit_fifo) < CREDIT_FIFO_DEPTH

    def accept(self, channel, page, cycle):
        change = (cycle + 1) * CORE_PS
        usable = self.phy_usable(channel, change)
        for pc in (2 * channel, 2 * channel + 1):
            self.queue[pc].append((usable, page, page.frag_of_pc[pc]))
            self.pushes[pc] += 1
            self.tags[pc] += 1

    # -------------------------------------------------------------------------
    # Main loop
    # -------------------------------------------------------------------------

    def step(self):
        cycle = self.cycle
        end_ps = (cycle + 1) * CORE_PS

        for channel in range(CHANNELS):
            edge = self.next_edge[channel]
            time_ps = self.phy_phase[channel] + edge * LINK_PS
            while time_ps <= end_ps:
                self.phy_edge(channel, edge, time_ps)
                edge += 1
                time_ps += LINK_PS
            self.next_edge[channel] = edge

        for slot in self.marks.pop(cycle, ()):
            self.damage[slot] = True

        reads_now = self.plan.get(cycle)
        grants = self.crossbar(cycle)
        self.bank_writes(cycle, reads_now[2] if reads_now else ())
        self.egress_read(cycle)
        popped = self.egress_output(cycle)
        self.egress_decide(cycle)
        self.pops_known += popped

        for lane_id in range(PCS):
            self.lane_step(lane_id, cycle, grants[lane_id])
        self.front_end(cycle)
        self.cycle += 1

    def run(self, pages=None):
        target = len(self.config.credits) if pages is None else pages
        while self.pages_out < target:
            if self.cycle >= self.config.max_cycles:
                raise ModelError(f"{self.pages_out} of {target} pages out "
                                 f"after {self.cycle} cycles")
            self.step()
        return self

    # -------------------------------------------------------------------------
    # Results
    # -------------------------------------------------------------------------

    def restart_measures(self):
        for lane in self.lanes:
            lane.peak = 0
            lane.fifo_peak = 0
        self.queue_peak = [0] * PCS
        self.stall_cycles = 0
        self.after_rise = 0

    def lane_peaks(self):
        return [lane.peak for lane in self.lanes]

    def stream_rates(self):
        # words per cycle into the lane buffers and into the banks, from the
        # first word into a lane buffer to the last
        cycles = self.last_arrival - self.first_arrival + 1
        return self.arrivals / cycles, self.writes_at_last_arrival / cycles

    def page_cycles(self, first, count):
        ends = [page.end_taken for page in self.pages[first:first + count + 1]]
        return (ends[-1] - ends[0]) / count

    def release_cycles(self):
        figures = []
        for index, page in enumerate(self.pages):
            if page.first_valid is None or page.last_write is None:
                continue
            if index > 0:
                before = self.pages[index - 1].end_taken
                if before is None or before > page.last_write:
                    continue
            figures.append(page.first_valid - page.last_write)
        return figures
