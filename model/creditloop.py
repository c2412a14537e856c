#!/usr/bin/env python3
import argparse
import collections
import heapq
import math
import pathlib
import random
import sys

# ARCHITECTURE FIGURES
CELL_NS = 64.0
CELL_PAYLOAD = 56
WINDOW_CELLS = 36
HEADER_BYTES = 16
TAIL_BYTES = 64
CRC_BYTES = 4
UNIT_BYTES = 64
MIN_CHARGE = 4
DEFAULT_UNITS = 80
POOL_SLOTS = 2340
CHANNELS = 64
FLOWS = 131072
LANES = 4
CONTEXTS_PER_LANE = 3                      # streaming window plus two prefetched
CORE_NS = 1000.0 / 90.0
LANE_BYTES_PER_CYCLE = 14
PULSE_NS = 1000.0 / 45.0
SRAM_WORDS_PER_JOB = 16                    # a fetch or a write-back alone
SRAM_JOBS_PER_WINDOW = 2                   # tail fetch and tail write-back
SRAM_TURNAROUND_CYCLES = 1                 # idle cycle where DQ changes direction
SRAM_CYCLES_PER_WINDOW = SRAM_JOBS_PER_WINDOW * (SRAM_WORDS_PER_JOB + SRAM_TURNAROUND_CYCLES)
WRITE_TABLE = 4                            # write-backs the engine holds until SRAM B takes them
LANE_WRITES = 2                            # write-backs a lane holds (W and its request queue)
SRAM_CYCLES_PER_US = 400.0 / 3.0
SRAM_EFFICIENCY = 0.7
LINK_NS_PER_BYTE = 1000.0 / 600.0
LATENCY_LIMIT_NS = 10000.0
LINE_GBPS = 7.0

# SRAM CYCLES PER LANE ENTRY
# A job is booked as its words and one turnaround cycle. SRAM T carries
# eight state words per fetch and per write-back.
STATE_WORDS_PER_JOB = 8
TAIL_JOB_CYCLES = SRAM_WORDS_PER_JOB + SRAM_TURNAROUND_CYCLES
STATE_JOB_CYCLES = STATE_WORDS_PER_JOB + SRAM_TURNAROUND_CYCLES
BANK_CYCLES = {                            # (SRAM B, SRAM T) per entry
    "window": (2 * TAIL_JOB_CYCLES, 2 * STATE_JOB_CYCLES),
    "bypass": (TAIL_JOB_CYCLES, 2 * STATE_JOB_CYCLES),       # tail words read, state-only write-back
    "mark": (0, 0),                                          # invalidation in Q0, no fetch, no write-back
    "command": (0, 2 * STATE_JOB_CYCLES),                    # state fetch, state-only write-back
    "written": (TAIL_JOB_CYCLES, STATE_JOB_CYCLES),          # release 1.0 invalidation, written back
    "full command": (2 * TAIL_JOB_CYCLES, 2 * STATE_JOB_CYCLES),  # release 1.0 fetch and write-back
}

# ERROR STORMS AND FLOW COMMANDS
INVALIDATE_NS = 4 * CORE_NS                # longest stay of an invalidation in Q0, next item moved up
COMMAND_NS = 1220.0                        # FLOW_CMD at the register port's full rate
START_NS = CORE_NS                         # one cycle in C for a command or a written invalidation

# CELL CREDIT LOOP
DEFAULT_HAND_DEPTH = 32                    # free slots clk_rx holds, one cell credit each
DESCRIPTOR_ENTRIES = 64
LANE_QUEUE_WINDOWS = 18                    # entry FIFO one short of its 16, then R, Q1 and Q0
HAND_TO_PULSE_NS = 4 * CORE_NS
HOST_SAMPLE_NS = PULSE_NS / 2              # pulse set on the falling edge of crd_clk, sampled on the rising
HAND_OVER_NS = 2 * CORE_NS                 # hand-over reads in odd cycles only

# ASSUMED FIGURES
DEFAULT_REACTION_NS = 500.0
DEFAULT_EGRESS_NS = 100.0                  # share of the pipeline after a link takes the window
DEFAULT_TAKE_IN_NS = 300.0                 # receiver pipeline, descriptor crossing and cell path


class BalanceError(Exception):
    pass


def bank_cycles_ns(cycles, efficiency=SRAM_EFFICIENCY):
    return cycles * sram_cycle_ns(efficiency)


def bypass_flow(flow):
    return bool(flow >> 16 & 1)


def charge(payload):
    return max(MIN_CHARGE, -(-(HEADER_BYTES + TAIL_BYTES + payload + CRC_BYTES) // UNIT_BYTES))


def sram_cycle_ns(efficiency=SRAM_EFFICIENCY):
    return 1000.0 / (SRAM_CYCLES_PER_US * efficiency)


# At a steady rate fetches and write-backs alternate, so every job of a
# window pays one turnaround.
def sram_service_ns(efficiency=SRAM_EFFICIENCY):
    return SRAM_CYCLES_PER_WINDOW * sram_cycle_ns(efficiency)


def link_drain_bound_ns(units, pipeline_ns):
    return (units * UNIT_BYTES - MIN_CHARGE * UNIT_BYTES) * LINK_NS_PER_BYTE + pipeline_ns


def sram_drain_bound_ns(units, pipeline_ns):
    return (units // MIN_CHARGE) * sram_service_ns() + pipeline_ns


def cell_loop_ns(reaction_ns, take_in_ns=DEFAULT_TAKE_IN_NS):
    return HAND_TO_PULSE_NS + HOST_SAMPLE_NS + reaction_ns + CELL_NS + take_in_ns + HAND_OVER_NS


# The longest host reaction at which the handed slots still cover one cell
# per cell time around the loop.
def full_rate_reaction_ns(hand_depth, take_in_ns=DEFAULT_TAKE_IN_NS):
    return hand_depth * CELL_NS - cell_loop_ns(0.0, take_in_ns)


def lane_hash(flow):
    lane = 0
    while flow:
        lane ^= flow & 3
        flow >>= 2
    return lane


def percentile(sorted_values, fraction):
    if not sorted_values:
        return float("nan")
    index = max(0, math.ceil(fraction * len(sorted_values)) - 1)
    return sorted_values[index]


# SCENARIOS
class Scenario:
    def __init__(self, number, name, sizes, interleave, bypass_share=False, storm=None, commands=None,
                 command_lane=None):
        self.number = number
        self.name = name
        self.sizes = sizes                 # list of (payload bytes, weight)
        self.interleave = interleave       # "random" or "aligned"
        self.bypass_share = bypass_share   # flows with bit 16 set are in bypass mode
        self.storm = storm                 # lane entry of an error cell in every free cell time
        self.commands = commands           # lane entry of a FLOW_CMD write every 1.22 us
        self.command_lane = command_lane   # lane of every command, random flows when None

    # Entries other than windows, and SRAM T, are modelled only where a
    # scenario has them, so the figures of the other scenarios stay as
    # they were.
    def extended(self):
        return self.bypass_share or self.storm is not None or self.commands is not None

    def mean_payload(self):
        total = sum(weight for _, weight in self.sizes)
        return sum(size * weight for size, weight in self.sizes) / total

    def describe(self):
        if len(self.sizes) == 1:
            return "%d B" % self.sizes[0][0]
        total = sum(weight for _, weight in self.sizes)
        parts = ["%d B x %d/%d" % (size, weight, total) for size, weight in self.sizes]
        return "%s (mean %.0f B)" % (" + ".join(parts), self.mean_payload())

    def entries(self):
        parts = []
        if self.bypass_share:
            parts.append("half of the flows in bypass")
        if self.storm is not None:
            parts.append("an error in every free cell time, its invalidation on lane 0 as %s" % self.storm)
        if self.commands is not None:
            parts.append("FLOW_CMD every %.2f us on %s as %s"
                         % (COMMAND_NS / 1000, "random flows" if self.command_lane is None
                            else "lane %d" % self.command_lane, self.commands))
        return ", ".join(parts)


SCENARIOS = {
    1: Scenario(1, "512-byte windows", [(512, 1)], "random"),
    2: Scenario(2, "2,016-byte windows", [(2016, 1)], "random"),
    3: Scenario(3, "mix 112 / 2,016", [(112, 94), (2016, 25)], "random"),
    4: Scenario(4, "64 channels aligned", [(2016, 1)], "aligned"),
    5: Scenario(5, "44-byte packets", [(44, 1)], "random"),
    6: Scenario(6, "504-byte windows", [(504, 1)], "random"),
    7: Scenario(7, "storm on lane 0", [(44, 1)], "random", storm="mark", commands="command", command_lane=0),
    8: Scenario(8, "storm, release 1.0", [(44, 1)], "random", storm="written", commands="full command",
                command_lane=0),
    9: Scenario(9, "mode writes, 44 B", [(44, 1)], "random", commands="command"),
    10: Scenario(10, "mode writes, 1.0", [(44, 1)], "random", commands="full command"),
    11: Scenario(11, "512 B, half bypass", [(512, 1)], "random", bypass_share=True),
}
RATE_SCENARIOS = (1, 2, 3, 6, 11)


class Config:
    def __init__(self, **settings):
        self.units = DEFAULT_UNITS
        self.pipeline_ns = 1000.0
        self.reaction_ns = DEFAULT_REACTION_NS
        self.egress_ns = DEFAULT_EGRESS_NS
        self.ingress_ns = None             # pins to lane, the rest of the budget when not given
        self.sram_efficiency = SRAM_EFFICIENCY
        self.grant_bytes = 0               # bytes a link may still hold when it takes a window
        self.split_jobs = False            # fetch and write-back as SRAM jobs of their own
        self.fetch_ns = 0.0                # fixed part of a fetch beyond its SRAM words
        self.run_ns = 20000000.0
        self.warmup_ns = 1000000.0
        self.links = 2
        self.seed = 1
        self.channels = CHANNELS
        self.warm_tails = True
        self.closer_order = "fit"          # "fit" or "oldest"
        self.hand_depth = DEFAULT_HAND_DEPTH
        self.take_in_ns = DEFAULT_TAKE_IN_NS
        self.pool_slots = POOL_SLOTS
        self.lane_queue_windows = LANE_QUEUE_WINDOWS
        self.stalls = ()                   # (start, length) in ns where the cell path takes nothing in
        self.leak_units = 0                # fault injection for the balance check
        self.leak_cells = 0                # hand-overs whose credit pulse is never sent
        self.early_credit = False          # credit returned as the cell reaches clk_rx, before its take-in
        self.ignore_cell_credits = False   # host sends without a cell credit
        for key, value in settings.items():
            if not hasattr(self, key):
                raise ValueError("unknown setting %s" % key)
            setattr(self, key, value)
        if not 0.0 < self.sram_efficiency <= 1.0:
            raise ValueError("SRAM efficiency must be above 0 and at most 1")
        if self.grant_bytes < 0:
            raise ValueError("grant bytes must not be negative")
        if self.ingress_ns is None:
            self.ingress_ns = self.pipeline_ns - sram_service_ns(self.sram_efficiency) - self.egress_ns
        if self.ingress_ns < 0:
            raise ValueError("pipeline budget %.0f ns is below the context fetch and egress share (%.0f ns)"
                             % (self.pipeline_ns, sram_service_ns(self.sram_efficiency) + self.egress_ns))
        if self.warmup_ns >= self.run_ns:
            raise ValueError("warm-up must end before the run does")
        if self.closer_order not in ("fit", "oldest"):
            raise ValueError("closer order must be fit or oldest")
        if not 1 <= self.channels <= CHANNELS:
            raise ValueError("channels must be 1 to %d" % CHANNELS)
        if not 1 <= self.hand_depth <= self.pool_slots:
            raise ValueError("hand depth must be 1 to the %d pool slots" % self.pool_slots)
        if self.lane_queue_windows < 1:
            raise ValueError("a lane queue must hold at least one window")
        if self.take_in_ns < 0:
            raise ValueError("take-in time must not be negative")
        # A window enters its lane only after the cell path has taken its closing cell in.
        if CELL_NS + self.take_in_ns > self.ingress_ns + 1e-6:
            raise ValueError("take-in %.0f ns after the cell ends is later than the lane entry, %.0f ns after it starts"
                             % (self.take_in_ns, self.ingress_ns))
        if any(length < 0 for _, length in self.stalls):
            raise ValueError("a cell path stall must not have a negative length")


# CREDIT RETURN PULSES
class PulseLine:
    def __init__(self, reaction_ns):
        self.reaction_ns = reaction_ns     # from the pulse edge to the host's first use
        self.requests = []
        self.head = None
        self.last = -math.inf
        self.requested = 0
        self.delivered = 0

    def request(self, time_ns):
        heapq.heappush(self.requests, time_ns)
        self.requested += 1

    def collect(self, now_ns):
        # A request is taken off the heap only once it is older than the reaction time, so
        # every request that could be delivered by now has already been pushed.
        count = 0
        while True:
            if self.head is None:
                if not self.requests or self.requests[0] > now_ns - self.reaction_ns:
                    break
                request = heapq.heappop(self.requests)
                edge = math.ceil(request / PULSE_NS - 1e-9) * PULSE_NS
                self.head = max(edge, self.last + PULSE_NS)
            if self.head + self.reaction_ns > now_ns:
                break
            self.last = self.head
            self.head = None
            count += 1
        self.delivered += count
        return count


class Window:
    __slots__ = ("channel", "flow", "payload", "cells", "sent", "charge", "lane", "tail",
                 "sequence", "ready_ns", "closed_ns", "first_byte_ns", "returned", "fetched", "kind", "jobs")

    def __init__(self, channel, flow, payload):
        self.channel = channel
        self.flow = flow
        self.payload = payload
        self.cells = -(-payload // CELL_PAYLOAD)
        self.sent = 0
        self.charge = charge(payload)
        self.lane = lane_hash(flow)
        self.tail = 0
        self.sequence = -1
        self.ready_ns = None
        self.closed_ns = None
        self.first_byte_ns = None
        self.returned = 0
        self.fetched = False
        self.kind = "window"
        self.jobs = 0

    def link_bytes(self):
        return HEADER_BYTES + self.tail + self.payload + CRC_BYTES


# An invalidation or a FLOW_CMD command in a lane queue
class LaneEntry:
    __slots__ = ("kind", "lane", "sequence", "closed_ns", "fetched", "jobs", "leave_ns")

    def __init__(self, kind, lane, sequence, closed_ns):
        self.kind = kind
        self.lane = lane
        self.sequence = sequence
        self.closed_ns = closed_ns
        self.fetched = False
        self.jobs = 0
        self.leave_ns = None


class Lane:
    def __init__(self):
        self.queue = collections.deque()
        self.unfetched = collections.deque()
        self.contexts = 0
        self.busy = False
        self.writes = collections.deque()  # write-backs not yet taken by the engine
        self.held = None                   # window whose end waits for room for its write-back
        self.inbound = 0                   # taken in by the cell path, not yet in the queue
        self.peak = 0                      # most entries queued at once


class Link:
    def __init__(self):
        self.free = True
        self.end_ns = 0.0


# MODEL
class Model:
    LANE_ENTER, FETCH_DONE, LANE_FREE, LINK_FREE, WRITE_DONE, JOB_DONE, TAKE_IN, HAND_OVER, T_DONE, LEAVE = range(10)

    def __init__(self, scenario, config):
        if config.split_jobs and scenario.extended():
            raise ValueError("scenario %d is modelled with one SRAM job per entry only, not with split jobs"
                             % scenario.number)
        self.scenario = scenario
        self.config = config
        self.rng = random.Random(config.seed * 1000 + scenario.number)
        self.tails = [TAIL_BYTES if config.warm_tails else 0] * FLOWS
        if scenario.bypass_share:
            for flow in range(FLOWS):
                if bypass_flow(flow):
                    self.tails[flow] = 0
        weights = [weight for _, weight in scenario.sizes]
        self.size_choices = [size for size, _ in scenario.sizes]
        self.size_weights = [sum(weights[:i + 1]) for i in range(len(weights))]

        # host state, granted the slots clk_rx holds and all of E
        self.host_cells = config.hand_depth
        self.host_units = config.units
        # A cell credit's pulse also waits for the next falling edge of crd_clk
        # after its four cycles, so the loop runs up to 22 ns longer than the
        # sum of its named parts.
        self.cell_line = PulseLine(HOST_SAMPLE_NS + config.reaction_ns)
        self.unit_line = PulseLine(config.reaction_ns)
        self.channels = [None] * config.channels
        self.blocked = collections.deque()
        self.blocked_least = math.inf
        self.ready = []
        self.ready_heap = []
        self.rounds = [0] * config.channels
        self.draining = False

        # device state
        self.events = []
        self.event_order = 0
        self.lanes = [Lane() for _ in range(LANES)]
        self.links = [Link() for _ in range(config.links)]
        self.sram_queue = []
        self.sram_busy = False
        self.sram_writing = None           # direction of the last split job
        self.sram_end_ns = 0.0
        self.write_queue = []
        self.table = 0
        self.pool_used = 0                 # slots holding a cell, not counting those handed
        self.pool_releases = []
        self.pool_peak = 0
        self.handed = config.hand_depth    # free slots clk_rx holds
        self.hands_owed = 0
        self.hand_scheduled = False
        self.hand_starved = False
        self.hand_blocked = False
        self.last_hand_ns = -math.inf
        self.descriptors = collections.deque()
        self.waiting_lane = None
        self.wait_start_ns = None
        self.next_sequence = 0
        self.closed = []
        self.units_spent = 0
        self.units_returned = 0
        self.leak_units_left = config.leak_units
        self.leak_cells_left = config.leak_cells
        self.t_queue = []                  # SRAM T, extended scenarios only
        self.t_busy = False
        self.command_busy = False          # FLOW_CMD_STATUS busy
        self.next_command_ns = 0.0

        # statistics
        self.cells_measured = 0
        self.bytes_measured = 0
        self.outstanding_sum = 0
        self.outstanding_samples = 0
        self.idle_slots = 0
        self.credit_idle_slots = 0
        self.slots_measured = 0
        self.handed_least = config.hand_depth
        self.descriptor_peak = 0
        self.path_waits = 0
        self.path_wait_worst_ns = 0.0
        self.hand_waits = 0
        self.errors_measured = 0
        self.errors_sent = 0
        self.commands_measured = 0
        self.bank_busy_ns = {"B": 0.0, "T": 0.0}
        self.queue_peak = 0
        self.bypass_windows = 0

        for channel in range(config.channels):
            self.start_window(channel)

    # TRAFFIC
    def draw_payload(self):
        if len(self.size_choices) == 1:
            return self.size_choices[0]
        pick = self.rng.random() * self.size_weights[-1]
        for size, limit in zip(self.size_choices, self.size_weights):
            if pick < limit:
                return size
        return self.size_choices[-1]

    def cell_available(self, channel, window):
        # Aligned channels send cell k of round r at the slot a line-rate round robin would use.
        count = self.config.channels
        return (self.rounds[channel] * WINDOW_CELLS + window.sent) * count * CELL_NS + channel * CELL_NS

    def start_window(self, channel):
        if self.draining:
            self.channels[channel] = None
            return
        window = Window(channel, self.rng.randrange(FLOWS), self.draw_payload())
        self.channels[channel] = window
        if self.scenario.interleave == "aligned":
            if window.cells != WINDOW_CELLS:
                raise ValueError("aligned traffic needs full 36-cell windows")
            heapq.heappush(self.ready_heap, (self.cell_available(channel, window), channel))
        else:
            self.ready.append(channel)

    # HOST
    def host_slot(self, now_ns, measuring):
        self.host_cells += self.cell_line.collect(now_ns)
        self.host_units += self.unit_line.collect(now_ns)
        if measuring:
            self.outstanding_sum += self.config.units - self.host_units
            self.outstanding_samples += 1
            self.slots_measured += 1

        if self.scenario.commands is not None:
            self.host_command(now_ns, measuring)
        sent = self.host_choose(now_ns)
        if sent is None:
            if self.scenario.storm is not None and self.host_cells > 0 and not self.draining:
                self.host_cells -= 1
                self.error_at_pins(now_ns, measuring)
                return
            if measuring:
                self.idle_slots += 1
                self.credit_idle_slots += self.host_cells <= 0
            return
        window, closing = sent
        self.host_cells -= 1
        window.sent += 1
        if closing:
            self.host_units -= window.charge
            self.units_spent += window.charge
        self.cell_at_pins(window, closing, now_ns, measuring)
        if closing:
            self.start_window(window.channel)
        elif self.scenario.interleave == "aligned":
            heapq.heappush(self.ready_heap, (self.cell_available(window.channel, window), window.channel))

    # The host writes FLOW_CMD once per 1.22 us while the previous command
    # is not busy. Commands go to random flows or to the flows of one lane.
    # A write ends between cell times, so it keeps its own time, unless busy
    # held it back.
    def host_command(self, now_ns, measuring):
        if self.command_busy or now_ns < self.next_command_ns or self.draining:
            return
        issue_ns = self.next_command_ns if self.next_command_ns > now_ns - CELL_NS else now_ns
        lane = self.scenario.command_lane
        if lane is None:
            lane = lane_hash(self.rng.randrange(FLOWS))
        entry = LaneEntry(self.scenario.commands, lane, self.next_sequence, issue_ns)
        self.next_sequence += 1
        self.command_busy = True
        self.next_command_ns = issue_ns + COMMAND_NS
        self.commands_measured += measuring
        due_ns = issue_ns + CELL_NS + self.config.take_in_ns
        self.descriptors.append((due_ns, entry, False))
        self.schedule(due_ns, self.TAKE_IN, None)

    # An error cell takes a slot like any cell, and its invalidation goes to
    # the storm's lane. The cell is dropped when the cell path takes it in.
    def error_at_pins(self, now_ns, measuring):
        self.release_slots(now_ns)
        if self.handed <= 0:
            raise BalanceError("error cell at %.0f ns finds none of the %d slots handed to clk_rx"
                               % (now_ns, self.config.hand_depth))
        if measuring:
            self.handed_least = min(self.handed_least, self.handed)
            self.errors_measured += 1
        self.handed -= 1
        self.pool_used += 1
        self.pool_peak = max(self.pool_peak, self.pool_used)
        self.errors_sent += 1
        entry = LaneEntry(self.scenario.storm, 0, self.next_sequence, now_ns)
        self.next_sequence += 1
        due_ns = now_ns + CELL_NS + self.config.take_in_ns
        self.descriptors.append((due_ns, entry, False))
        self.schedule(due_ns, self.TAKE_IN, None)

    def host_choose(self, now_ns):
        if self.host_cells <= 0 and not self.config.ignore_cell_credits:
            return None
        if self.blocked:
            least = self.blocked_least if self.config.closer_order == "fit" else self.blocked[0].charge
            if self.host_units >= least:
                return self.unblock(), True
        if self.scenario.interleave == "aligned":
            return self.host_choose_aligned(now_ns)
        return self.host_choose_random(now_ns)

    def host_choose_random(self, now_ns):
        while self.ready:
            index = self.rng.randrange(len(self.ready))
            channel = self.ready[index]
            window = self.channels[channel]
            closing = window.sent + 1 == window.cells
            if not closing:
                return window, False
            self.ready[index] = self.ready[-1]
            self.ready.pop()
            window.ready_ns = now_ns
            if self.may_close(window):
                return window, True
            self.block(window)
        return None

    def host_choose_aligned(self, now_ns):
        while self.ready_heap and self.ready_heap[0][0] <= now_ns:
            available, channel = heapq.heappop(self.ready_heap)
            window = self.channels[channel]
            closing = window.sent + 1 == window.cells
            if not closing:
                return window, False
            window.ready_ns = available
            self.rounds[channel] += 1
            if self.may_close(window):
                return window, True
            self.block(window)
        return None

    def may_close(self, window):
        if self.host_units < window.charge:
            return False
        return not self.blocked or self.config.closer_order == "fit"

    def block(self, window):
        self.blocked.append(window)
        self.blocked_least = min(self.blocked_least, window.charge)

    def unblock(self):
        # Oldest waiting closing cell first. Under the fit order a younger one goes when the
        # oldest does not fit, so no closing cell holds back another channel.
        if self.config.closer_order == "fit":
            for index, window in enumerate(self.blocked):
                if window.charge <= self.host_units:
                    break
            del self.blocked[index]
        else:
            window = self.blocked.popleft()
        self.blocked_least = min((w.charge for w in self.blocked), default=math.inf)
        return window

    def host_idle(self):
        return all(window is None for window in self.channels) and not self.blocked

    # INGRESS AND POOL
    def release_slots(self, now_ns):
        while self.pool_releases and self.pool_releases[0] <= now_ns:
            heapq.heappop(self.pool_releases)
            self.pool_used -= 1

    def cell_at_pins(self, window, closing, now_ns, measuring):
        self.release_slots(now_ns)
        if self.handed <= 0:
            raise BalanceError("cell at %.0f ns finds none of the %d slots handed to clk_rx"
                               % (now_ns, self.config.hand_depth))
        if measuring:
            self.handed_least = min(self.handed_least, self.handed)
        self.handed -= 1
        self.pool_used += 1
        self.pool_peak = max(self.pool_peak, self.pool_used)
        due_ns = now_ns + CELL_NS + self.config.take_in_ns
        self.descriptors.append((due_ns, window, closing))
        self.schedule(due_ns, self.TAKE_IN, None)
        if self.config.early_credit:
            self.cell_line.request(now_ns + CELL_NS + HAND_TO_PULSE_NS)
        if measuring:
            self.cells_measured += 1
            self.bytes_measured += CELL_PAYLOAD if not closing else \
                window.payload - CELL_PAYLOAD * (window.cells - 1)
        if closing:
            window.closed_ns = now_ns
            window.sequence = self.next_sequence
            self.next_sequence += 1
            window.tail = self.tails[window.flow]
            if self.scenario.bypass_share and bypass_flow(window.flow):
                window.kind = "bypass"
                self.bypass_windows += measuring
            else:
                self.tails[window.flow] = min(TAIL_BYTES, window.tail + window.payload)
            self.closed.append(window)

    # CELL PATH AND HAND-OVER
    def stall_end(self, now_ns):
        for start_ns, length_ns in self.config.stalls:
            if start_ns <= now_ns < start_ns + length_ns:
                return start_ns + length_ns
        return None

    def note_wait(self, now_ns):
        if self.wait_start_ns is None:
            self.wait_start_ns = now_ns
            self.path_waits += 1
        waiting = sum(1 for due_ns, _, _ in self.descriptors if due_ns <= now_ns)
        self.descriptor_peak = max(self.descriptor_peak, waiting)
        if waiting > DESCRIPTOR_ENTRIES:
            raise BalanceError("%d descriptors wait at %.0f ns, more than the FIFO's %d entries"
                               % (waiting, now_ns, DESCRIPTOR_ENTRIES))

    # The cell path takes descriptors in order. A closing cell whose lane
    # queue is full holds every descriptor behind it, and so every hand-over.
    def take_in(self, now_ns):
        if self.waiting_lane is not None:
            self.note_wait(now_ns)
            return
        while self.descriptors and self.descriptors[0][0] <= now_ns:
            resume_ns = self.stall_end(now_ns)
            if resume_ns is not None:
                self.note_wait(now_ns)
                self.schedule(resume_ns, self.TAKE_IN, None)
                return
            due_ns, item, closing = self.descriptors[0]
            other = isinstance(item, LaneEntry)
            if closing or other:
                lane = self.lanes[item.lane]
                if len(lane.queue) + lane.inbound >= self.config.lane_queue_windows:
                    self.waiting_lane = lane
                    self.note_wait(now_ns)
                    return
                lane.inbound += 1
                late_ns = now_ns - due_ns
                self.schedule(item.closed_ns + self.config.ingress_ns + late_ns, self.LANE_ENTER, item)
            self.descriptors.popleft()
            if self.wait_start_ns is not None:
                self.path_wait_worst_ns = max(self.path_wait_worst_ns, now_ns - self.wait_start_ns)
                self.wait_start_ns = None
            if other and item.kind in ("command", "full command"):
                # taken into the lane's order, so FLOW_CMD_STATUS busy clears
                self.command_busy = False
                continue
            if other:
                heapq.heappush(self.pool_releases, now_ns)
            self.hands_owed += 1
            self.next_hand(now_ns)

    def next_hand(self, now_ns):
        if self.hand_scheduled or self.hand_starved or self.hands_owed <= 0:
            return
        self.hand_scheduled = True
        self.schedule(max(now_ns, self.last_hand_ns) + HAND_OVER_NS, self.HAND_OVER, None)

    # A slot is handed only while the free list holds one that clk_rx does not.
    def hand_over(self, now_ns):
        self.hand_scheduled = False
        self.release_slots(now_ns)
        if self.pool_used + self.handed >= self.config.pool_slots:
            self.hand_waits += not self.hand_blocked
            self.hand_blocked = True
            if self.pool_releases:
                self.wake_hand()
            else:
                self.hand_starved = True
            return
        self.hand_blocked = False
        self.handed += 1
        self.hands_owed -= 1
        self.last_hand_ns = now_ns
        if self.leak_cells_left:
            self.leak_cells_left -= 1
        elif not self.config.early_credit:
            self.cell_line.request(now_ns + HAND_TO_PULSE_NS)
        self.next_hand(now_ns)

    def wake_hand(self):
        self.hand_starved = False
        self.hand_scheduled = True
        self.schedule(max(self.pool_releases[0], self.last_hand_ns + HAND_OVER_NS), self.HAND_OVER, None)

    # DEVICE EVENTS
    def schedule(self, time_ns, kind, item):
        self.event_order += 1
        heapq.heappush(self.events, (time_ns, self.event_order, kind, item))

    def run_events(self, until_ns):
        while self.events and self.events[0][0] <= until_ns:
            time_ns, _, kind, item = heapq.heappop(self.events)
            if kind == self.LANE_ENTER:
                lane = self.lanes[item.lane]
                lane.inbound -= 1
                lane.queue.append(item)
                lane.unfetched.append(item)
                lane.peak = max(lane.peak, len(lane.queue))
                self.issue_fetches(lane, time_ns)
            elif kind == self.FETCH_DONE:
                item.jobs -= 1
                item.fetched = item.jobs <= 0
            elif kind == self.JOB_DONE:
                self.sram_busy = False
                self.start_sram(time_ns)
            elif kind == self.T_DONE:
                self.t_busy = False
                self.start_bank_t(time_ns)
            elif kind == self.LEAVE:
                self.leave_queue(item, time_ns)
                item.contexts -= 1
                self.issue_fetches(item, time_ns)
            elif kind == self.WRITE_DONE:
                self.sram_busy = False
                self.table -= 1
                self.take_writes(time_ns)
                self.start_sram(time_ns)
            elif kind == self.LANE_FREE:
                lane, window = item
                if not self.config.split_jobs:
                    lane.busy = False
                    lane.contexts -= 1
                    self.issue_fetches(lane, time_ns)
                elif len(lane.writes) < LANE_WRITES:
                    self.end_window(lane, window, time_ns)
                else:
                    lane.held = window
            elif kind == self.LINK_FREE:
                item.free = True
            elif kind == self.TAKE_IN:
                self.take_in(time_ns)
            elif kind == self.HAND_OVER:
                self.hand_over(time_ns)
            self.dispatch(time_ns)

    # WRITE-BACKS
    # In the RTL a window ends only when its write-back has room in the
    # lane, a fetch queues behind the lane's write-backs, and SRAM B takes
    # write-backs before fetches, both oldest window first.
    def end_window(self, lane, window, now_ns):
        lane.busy = False
        lane.contexts -= 1
        lane.writes.append(window)
        self.take_writes(now_ns)
        self.issue_fetches(lane, now_ns)

    def take_writes(self, now_ns):
        while self.table < WRITE_TABLE:
            heads = [lane for lane in self.lanes if lane.writes]
            if not heads:
                break
            lane = min(heads, key=lambda item: item.writes[0].sequence)
            window = lane.writes.popleft()
            self.table += 1
            heapq.heappush(self.write_queue, (window.sequence, window))
            if lane.held is not None:
                held, lane.held = lane.held, None
                self.end_window(lane, held, now_ns)
            self.issue_fetches(lane, now_ns)
        self.start_sram(now_ns)

    def issue_fetches(self, lane, now_ns):
        if self.config.split_jobs and lane.writes:
            self.start_sram(now_ns)
            return
        while lane.unfetched and lane.contexts < CONTEXTS_PER_LANE:
            lane.contexts += 1
            window = lane.unfetched.popleft()
            if self.scenario.extended():
                self.book(window)
            else:
                heapq.heappush(self.sram_queue, (window.sequence, window))
        self.start_sram(now_ns)
        if self.scenario.extended():
            self.start_bank_t(now_ns)

    # An entry takes a place (C, Q0 or Q1) in order and books its work on
    # each bank. An invalidation in Q0 books none.
    def book(self, entry):
        b_cycles, t_cycles = BANK_CYCLES[entry.kind]
        entry.jobs = 0
        if b_cycles:
            heapq.heappush(self.sram_queue, (entry.sequence, entry))
            entry.jobs += 1
        if t_cycles:
            heapq.heappush(self.t_queue, (entry.sequence, entry))
            entry.jobs += 1
        entry.fetched = entry.jobs == 0

    def note_busy(self, bank, now_ns, job_ns):
        if self.config.warmup_ns <= now_ns < self.config.run_ns:
            self.bank_busy_ns[bank] += job_ns

    def start_bank_t(self, now_ns):
        if self.t_busy or not self.t_queue:
            return
        self.t_busy = True
        _, entry = heapq.heappop(self.t_queue)
        job_ns = bank_cycles_ns(BANK_CYCLES[entry.kind][1], self.config.sram_efficiency)
        self.note_busy("T", now_ns, job_ns)
        self.schedule(now_ns + job_ns, self.T_DONE, None)
        self.schedule(now_ns + job_ns + self.config.fetch_ns, self.FETCH_DONE, entry)

    # A job that changes the bus direction waits for the turnaround, less
    # the time the bus has already been idle.
    def sram_job_ns(self, writing, now_ns):
        cycle_ns = sram_cycle_ns(self.config.sram_efficiency)
        job_ns = SRAM_WORDS_PER_JOB * cycle_ns
        if self.sram_writing is not None and self.sram_writing != writing:
            job_ns += max(0.0, SRAM_TURNAROUND_CYCLES * cycle_ns - (now_ns - self.sram_end_ns))
        self.sram_writing = writing
        self.sram_end_ns = now_ns + job_ns
        return job_ns

    def start_sram(self, now_ns):
        # Without split jobs the read and write-back words of a window and both
        # turnarounds are booked as one job, so the fetch ends 17 cycles late.
        if self.sram_busy:
            return
        if self.config.split_jobs:
            if self.write_queue:
                self.sram_busy = True
                _, window = heapq.heappop(self.write_queue)
                job_ns = self.sram_job_ns(True, now_ns)
                self.note_busy("B", now_ns, job_ns)
                self.schedule(now_ns + job_ns, self.WRITE_DONE, window)
            elif self.sram_queue:
                self.sram_busy = True
                _, window = heapq.heappop(self.sram_queue)
                job_ns = self.sram_job_ns(False, now_ns)
                self.note_busy("B", now_ns, job_ns)
                self.schedule(now_ns + job_ns, self.JOB_DONE, None)
                self.schedule(now_ns + job_ns + self.config.fetch_ns, self.FETCH_DONE, window)
            return
        if not self.sram_queue:
            return
        self.sram_busy = True
        _, window = heapq.heappop(self.sram_queue)
        if self.scenario.extended():
            job_ns = bank_cycles_ns(BANK_CYCLES[window.kind][0], self.config.sram_efficiency)
        else:
            job_ns = sram_service_ns(self.config.sram_efficiency)
        self.note_busy("B", now_ns, job_ns)
        self.schedule(now_ns + job_ns, self.JOB_DONE, None)
        self.schedule(now_ns + job_ns + self.config.fetch_ns, self.FETCH_DONE, window)

    def dispatch(self, now_ns):
        if self.scenario.extended():
            for lane in self.lanes:
                self.advance_lane(lane, now_ns)
        # The emptier free link takes the window first.
        for link in sorted(self.links, key=lambda item: item.end_ns):
            if not link.free:
                continue
            best = None
            for lane in self.lanes:
                if lane.busy or not lane.queue or not lane.queue[0].fetched:
                    continue
                if not isinstance(lane.queue[0], Window):
                    continue
                if best is None or lane.queue[0].sequence < best.queue[0].sequence:
                    best = lane
            if best is None:
                return
            self.send(best, link, now_ns)

    # Entries other than windows leave the head without a link. An
    # invalidation leaves Q0 four cycles after it reached it, also while C
    # streams. A command or a written invalidation takes one cycle in C.
    def advance_lane(self, lane, now_ns):
        if not lane.queue:
            return
        head = lane.queue[0]
        if isinstance(head, Window) or not head.fetched:
            return
        if head.kind == "mark":
            if head.leave_ns is None:
                head.leave_ns = now_ns + INVALIDATE_NS
                self.schedule(head.leave_ns, self.LEAVE, lane)
        elif not lane.busy:
            self.leave_queue(lane, now_ns)
            lane.busy = True
            self.schedule(now_ns + START_NS, self.LANE_FREE, (lane, head))

    def leave_queue(self, lane, now_ns):
        entry = lane.queue.popleft()
        if self.waiting_lane is lane:
            self.waiting_lane = None
            self.take_in(now_ns)
        return entry

    def send(self, lane, link, now_ns):
        window = self.leave_queue(lane, now_ns)
        size = window.link_bytes()
        lane_cycles = -(-(size - CRC_BYTES) // LANE_BYTES_PER_CYCLE)
        lane.busy = True
        self.schedule(now_ns + lane_cycles * CORE_NS, self.LANE_FREE, (lane, window))

        first = max(now_ns + self.config.egress_ns, link.end_ns)
        window.first_byte_ns = first
        link.end_ns = first + size * LINK_NS_PER_BYTE
        link.free = False
        # A link takes its next window once it holds at most grant_bytes, so
        # with grant_bytes above 0 a window can wait behind another on its link.
        queued_ns = self.config.grant_bytes * LINK_NS_PER_BYTE
        self.schedule(max(now_ns, link.end_ns - self.config.egress_ns - queued_ns), self.LINK_FREE, link)

        # window units, one per 64 bytes on the link and the rest at the end
        whole = size // UNIT_BYTES
        if whole > window.charge:
            raise BalanceError("window of %d bytes exceeds its charge of %d units" % (size, window.charge))
        for unit in range(1, whole + 1):
            self.unit_line.request(first + unit * UNIT_BYTES * LINK_NS_PER_BYTE)
        rest = window.charge - whole
        if self.leak_units_left:
            rest -= self.leak_units_left
            self.leak_units_left = 0
        for _ in range(rest):
            self.unit_line.request(link.end_ns)
        window.returned = whole + rest
        self.units_returned += whole + rest

        # cell slots, each freed when the lane has read it
        offset = HEADER_BYTES + window.tail
        for _ in range(window.cells):
            offset += CELL_PAYLOAD
            read_ns = now_ns + -(-offset // LANE_BYTES_PER_CYCLE) * CORE_NS
            heapq.heappush(self.pool_releases, read_ns)
        if self.hand_starved:
            self.wake_hand()

    # RUN
    def run(self):
        config = self.config
        slot = 0
        while True:
            now_ns = slot * CELL_NS
            if now_ns >= config.run_ns and not self.draining:
                self.draining = True
                for channel, window in enumerate(self.channels):
                    if window is not None and window.sent == 0:
                        self.channels[channel] = None
                self.ready = [c for c in self.ready if self.channels[c] is not None]
                self.ready_heap = [(t, c) for t, c in self.ready_heap if self.channels[c] is not None]
                heapq.heapify(self.ready_heap)
            if self.draining and self.host_idle():
                break
            self.run_events(now_ns)
            measuring = config.warmup_ns <= now_ns < config.run_ns
            self.host_slot(now_ns, measuring)
            slot += 1
            if now_ns > config.run_ns + 1e8:
                raise BalanceError("host did not finish its open windows after the run")

        self.run_events(math.inf)
        self.host_cells += self.cell_line.collect(math.inf)
        self.host_units += self.unit_line.collect(math.inf)
        self.check_balance()
        return self.results()

    def check_balance(self):
        faults = []
        unsent = [w for w in self.closed if w.first_byte_ns is None]
        if unsent:
            faults.append("%d closed windows never left a link" % len(unsent))
        wrong = [w for w in self.closed if w.returned != w.charge]
        if wrong:
            faults.append("%d windows returned other than their charge (first: %d of %d)"
                          % (len(wrong), wrong[0].returned, wrong[0].charge))
        if self.units_returned != self.units_spent:
            faults.append("window units spent %d, returned %d" % (self.units_spent, self.units_returned))
        if self.host_units != self.config.units:
            faults.append("host holds %d window units at idle, expected %d" % (self.host_units, self.config.units))
        self.release_slots(math.inf)
        if self.pool_used != 0:
            faults.append("%d pool slots still in use at idle" % self.pool_used)
        if self.descriptors or self.hands_owed:
            faults.append("%d descriptors not taken in and %d hand-overs owed at idle"
                          % (len(self.descriptors), self.hands_owed))
        if self.handed != self.config.hand_depth:
            faults.append("clk_rx holds %d slots at idle, expected %d" % (self.handed, self.config.hand_depth))
        if self.host_cells != self.config.hand_depth:
            faults.append("host holds %d cell credits at idle, expected %d" % (self.host_cells, self.config.hand_depth))
        if faults:
            raise BalanceError("; ".join(faults))

    def results(self):
        config = self.config
        span = config.run_ns - config.warmup_ns
        measured = [w for w in self.closed if config.warmup_ns <= w.closed_ns < config.run_ns]
        latency = sorted(w.first_byte_ns - w.closed_ns for w in measured)
        hold = sorted(w.first_byte_ns - w.ready_ns for w in measured)
        wait = sorted(w.closed_ns - w.ready_ns for w in measured)
        return {
            "scenario": self.scenario.number,
            "links": config.links,
            "windows": len(measured),
            "cell_gbps": self.cells_measured * CELL_PAYLOAD * 8 / span,
            "all_cell_gbps": (self.cells_measured + self.errors_measured) * CELL_PAYLOAD * 8 / span,
            "errors": self.errors_measured,
            "commands": self.commands_measured,
            "bypass_windows": self.bypass_windows,
            "bank_b_share": self.bank_busy_ns["B"] / span,
            "bank_t_share": self.bank_busy_ns["T"] / span if self.scenario.extended() else None,
            "queue_peak": max(lane.peak for lane in self.lanes),
            "payload_gbps": self.bytes_measured * 8 / span,
            "worst_ns": latency[-1] if latency else float("nan"),
            "p999_ns": percentile(latency, 0.999),
            "units_mean": self.outstanding_sum / max(1, self.outstanding_samples),
            "hold_worst_ns": hold[-1] if hold else float("nan"),
            "hold_p999_ns": percentile(hold, 0.999),
            "wait_mean_ns": sum(wait) / max(1, len(wait)),
            "idle_fraction": self.idle_slots / max(1, self.slots_measured),
            "credit_idle_fraction": self.credit_idle_slots / max(1, self.slots_measured),
            "pool_peak": self.pool_peak,
            "handed_least": self.handed_least,
            "descriptor_peak": self.descriptor_peak,
            "path_waits": self.path_waits,
            "path_wait_worst_ns": self.path_wait_worst_ns,
            "hand_waits": self.hand_waits,
        }


def simulate(number, **settings):
    return Model(SCENARIOS[number], Config(**settings)).run()


# REPORT
def verdict(result):
    misses = []
    if result["scenario"] in RATE_SCENARIOS and result["links"] == 2 and result["cell_gbps"] < LINE_GBPS - 1e-6:
        misses.append("rate")
    if not result["worst_ns"] <= LATENCY_LIMIT_NS:
        misses.append("latency")
    return "miss " + " and ".join(misses) if misses else "met"


def table(results):
    rows = [("#", "traffic", "links", "cell", "payload", "all cells", "worst", "p99.9", "units", "hold p99.9",
             "hold worst", "slots", "no cell", "SRAM B", "SRAM T", "queue", "targets"),
            ("", "", "", "Gb/s", "Gb/s", "Gb/s", "us", "us", "mean", "us", "us", "least", "credit %", "busy %",
             "busy %", "peak", "")]
    for result in results:
        share_t = result["bank_t_share"]
        rows.append((str(result["scenario"]), SCENARIOS[result["scenario"]].name, str(result["links"]),
                     "%.2f" % result["cell_gbps"], "%.2f" % result["payload_gbps"],
                     "%.2f" % result["all_cell_gbps"],
                     "%.2f" % (result["worst_ns"] / 1000), "%.2f" % (result["p999_ns"] / 1000),
                     "%.1f" % result["units_mean"], "%.1f" % (result["hold_p999_ns"] / 1000),
                     "%.1f" % (result["hold_worst_ns"] / 1000), str(result["handed_least"]),
                     "%.2f" % (100 * result["credit_idle_fraction"]), "%.1f" % (100 * result["bank_b_share"]),
                     "-" if share_t is None else "%.1f" % (100 * share_t), str(result["queue_peak"]),
                     verdict(result)))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [row[0].ljust(widths[0]), row[1].ljust(widths[1])]
        cells += [row[i].rjust(widths[i]) for i in range(2, len(row) - 1)]
        cells.append(row[-1])
        lines.append("  ".join(cells).rstrip())
    return lines


def preamble(config):
    burst_bytes = CHANNELS * (HEADER_BYTES + TAIL_BYTES + 2016 + CRC_BYTES)
    round_ns = CHANNELS * WINDOW_CELLS * CELL_NS
    return [
        "window credit E %d units, pipeline budget %.2f us, host reaction %.2f us (assumed)"
        % (config.units, config.pipeline_ns / 1000, config.reaction_ns / 1000),
        "pipeline: pins to lane %.3f us, SRAM B service %.3f us, link start to first byte %.3f us (assumed)"
        % (config.ingress_ns / 1000, sram_service_ns(config.sram_efficiency) / 1000, config.egress_ns / 1000),
        "SRAM B context: %d cycles, %d jobs of %d words, each with %d turnaround cycle%s"
        % (SRAM_CYCLES_PER_WINDOW, SRAM_JOBS_PER_WINDOW, SRAM_WORDS_PER_JOB, SRAM_TURNAROUND_CYCLES,
           "" if SRAM_TURNAROUND_CYCLES == 1 else "s"),
        "SRAM B at %.0f %% of its word rate, %s, a link takes a window while it holds at most %d bytes"
        % (config.sram_efficiency * 100,
           "fetch and write-back as jobs of their own" if config.split_jobs else "one job per window",
           config.grant_bytes),
        "host: %d channels, waiting closing cells in %s order, tails %s"
        % (config.channels, config.closer_order,
           "warm (64 B for every flow)" if config.warm_tails else "cold (no flow has a tail)"),
        "cell credits: HAND_DEPTH %d of %d slots; hand-over to pulse %.3f us, host sample %.3f us, "
        "reaction %.3f us (assumed), cell %.3f us, take-in %.3f us (estimate), hand-over %.3f us"
        % (config.hand_depth, config.pool_slots, HAND_TO_PULSE_NS / 1000, HOST_SAMPLE_NS / 1000,
           config.reaction_ns / 1000, CELL_NS / 1000, config.take_in_ns / 1000, HAND_OVER_NS / 1000),
        "cell credit loop %.3f us (%.1f cells) before the pulse grid, full rate up to a reaction of %.3f us"
        % (cell_loop_ns(config.reaction_ns, config.take_in_ns) / 1000,
           cell_loop_ns(config.reaction_ns, config.take_in_ns) / CELL_NS,
           full_rate_reaction_ns(config.hand_depth, config.take_in_ns) / 1000),
        "cell path stalls: %s" % (", ".join("%.1f us from %.1f us" % (length / 1000, start / 1000)
                                            for start, length in config.stalls) or "none"),
        "run %.1f ms measured after %.1f ms warm-up, seed %d"
        % ((config.run_ns - config.warmup_ns) / 1e6, config.warmup_ns / 1e6, config.seed),
        "bounds: one link %.2f us, SRAM B %.2f us, limit %.2f us"
        % (link_drain_bound_ns(config.units, config.pipeline_ns) / 1000,
           sram_drain_bound_ns(config.units, config.pipeline_ns) / 1000, LATENCY_LIMIT_NS / 1000),
        "aligned burst: %d B, %.1f us on two links, %.1f us on one, line-rate round %.1f us"
        % (burst_bytes, burst_bytes * LINK_NS_PER_BYTE / 2000, burst_bytes * LINK_NS_PER_BYTE / 1000,
           round_ns / 1000),
        "payload per window: " + ", ".join("%d: %s" % (n, s.describe()) for n, s in SCENARIOS.items()),
        "other entries: " + "; ".join("%d: %s" % (n, s.entries()) for n, s in SCENARIOS.items() if s.extended()),
        "SRAM B / T cycles per entry: " + ", ".join("%s %d / %d" % (kind, b, t) for kind, (b, t) in BANK_CYCLES.items())
        + ", an invalidation in Q0 %.3f us" % (INVALIDATE_NS / 1000),
        "",
    ]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Credit-loop model of the stream normalizer path.")
    parser.add_argument("--scenario", type=int, action="append", choices=sorted(SCENARIOS),
                        help="scenario to run, repeatable (default all)")
    parser.add_argument("--links", choices=("1", "2", "both"), default="both")
    parser.add_argument("--units", type=int, default=DEFAULT_UNITS, help="window credit pool E in 64-byte units")
    parser.add_argument("--pipeline", type=float, default=1.0, help="pipeline budget in us")
    parser.add_argument("--reaction", type=float, default=DEFAULT_REACTION_NS / 1000,
                        help="host reaction time in us")
    parser.add_argument("--egress", type=float, default=DEFAULT_EGRESS_NS / 1000,
                        help="part of the pipeline budget after a link takes a window, in us")
    parser.add_argument("--ingress", type=float, help="pins to lane in us, else the rest of the pipeline budget")
    parser.add_argument("--sram-efficiency", type=float, default=SRAM_EFFICIENCY,
                        help="share of SRAM B's word rate that fetches get")
    parser.add_argument("--grant-bytes", type=int, default=0,
                        help="bytes a link may still hold when it takes the next window")
    parser.add_argument("--fetch", type=float, default=0.0,
                        help="fixed part of a fetch in us, beyond its SRAM words (request and answer paths)")
    parser.add_argument("--split-jobs", action="store_true",
                        help="fetch and write-back as SRAM B jobs of their own, as the RTL issues them")
    parser.add_argument("--run", type=float, default=20.0, help="run length in ms, warm-up included")
    parser.add_argument("--warmup", type=float, default=1.0, help="warm-up in ms")
    parser.add_argument("--channels", type=int, default=CHANNELS)
    parser.add_argument("--closer-order", choices=("fit", "oldest"), default="fit",
                        help="fit lets a closing cell that fits pass an older one waiting for credit")
    parser.add_argument("--hand-depth", type=int, default=DEFAULT_HAND_DEPTH,
                        help="free slots handed to clk_rx, one cell credit each (HAND_DEPTH)")
    parser.add_argument("--take-in", type=float, default=DEFAULT_TAKE_IN_NS / 1000,
                        help="end of a cell at the pins to its take-in by the cell path, in us")
    parser.add_argument("--stall", action="append", default=[], metavar="START:LENGTH",
                        help="cell path takes nothing in for LENGTH us from START us, repeatable")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cold", action="store_true", help="start every flow without a tail")
    parser.add_argument("--out", type=pathlib.Path, help="results file")
    args = parser.parse_args(argv)

    stalls = []
    for text in args.stall:
        try:
            start, length = (float(part) * 1000 for part in text.split(":"))
        except ValueError:
            parser.error("--stall takes START:LENGTH in us, not %s" % text)
        stalls.append((start, length))

    numbers = args.scenario or sorted(SCENARIOS)
    link_counts = (2, 1) if args.links == "both" else (int(args.links),)
    settings = dict(units=args.units, pipeline_ns=args.pipeline * 1000, reaction_ns=args.reaction * 1000,
                    egress_ns=args.egress * 1000, run_ns=args.run * 1e6, warmup_ns=args.warmup * 1e6,
                    channels=args.channels, closer_order=args.closer_order, seed=args.seed,
                    warm_tails=not args.cold, sram_efficiency=args.sram_efficiency, grant_bytes=args.grant_bytes,
                    ingress_ns=None if args.ingress is None else args.ingress * 1000,
                    split_jobs=args.split_jobs, fetch_ns=args.fetch * 1000, hand_depth=args.hand_depth,
                    take_in_ns=args.take_in * 1000, stalls=tuple(stalls))
    try:
        config = Config(**settings)
        results = [simulate(number, links=links, **settings) for number in numbers for links in link_counts]
    except (ValueError, BalanceError) as error:
        print("creditloop: %s" % error, file=sys.stderr)
        return 1

    notes = ["", "latency runs from the closing cell at the ingress pins to the first header byte on a link",
             "hold runs from the moment the host has the closing cell ready, including its wait for window credit",
             "slots least is the fewest slots clk_rx held as a cell arrived, no cell credit the share of cell times",
             "the host spent idle without one"]
    text = "\n".join(preamble(config) + table(results) + notes) + "\n"
    sys.stdout.write(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
