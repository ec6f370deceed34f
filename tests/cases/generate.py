#!/usr/bin/env python3

import heapq
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import longcode                      # noqa: E402
import receiver                      # noqa: E402
from manager import ResourceManager  # noqa: E402
import manager as mg                 # noqa: E402

COMMAND = "python3 tests/cases/generate.py"

# REGISTERS

ADDRESS = {
    "ID": 0x000, "CTRL": 0x004, "TIMING": 0x008, "SLOT_OFFSET": 0x00C,
    "PRE_CODE": 0x010, "THRESH": 0x014, "DPCCH_START": 0x018, "SEARCH": 0x01C,
    "UL_CODE": 0x020, "POOL": 0x024, "COMMIT": 0x030, "STATUS": 0x034,
    "EVENTS": 0x038, "IRQ_EN": 0x03C, "CNT_HEADER": 0x040, "CNT_RESULT": 0x044,
    "CNT_LOST": 0x048, "CNT_ALLOC": 0x04C, "MISMATCH": 0x050, "LAST_DET": 0x054,
    "ACC_UPDATES": 0x058, "ACC_CYCLES": 0x05C,
}

CONFIG_NAMES = ["CTRL", "TIMING", "SLOT_OFFSET", "PRE_CODE", "THRESH",
                "DPCCH_START", "SEARCH", "UL_CODE", "POOL"]

DEFAULTS = {
    "CTRL": 0, "TIMING": 0x0004_1400, "SLOT_OFFSET": 0, "PRE_CODE": 0,
    "THRESH": 160, "DPCCH_START": 0x0002_0600, "SEARCH": 0x0040_0007,
    "UL_CODE": 0, "POOL": 0x0000_6408,
}

ID_VALUE = 0x0CED_C001

# SCRIPT OPERATIONS

OP_START = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_READ_ERROR = 0x04
OP_POLL = 0x05
OP_HEADER = 0x06
OP_HEADER_PAIR = 0x07
OP_HEADER_STREAM = 0x08
OP_RESET = 0x09
OP_READY = 0x0A
OP_COMMIT_EDGE = 0x0B
OP_BURST = 0x0C
OP_ACC_FIGURE = 0x0D
OP_HANDOFF = 0x0E
OP_VARIANT = 0x0F
OP_IRQ = 0x10
OP_END = 0x11
OP_WAIT = 0x12
OP_IRQ_GUARD = 0x13
OP_META = 0x14
OP_READ_RANGE = 0x15
OP_POWER_WINDOW = 0x16
OP_READY_AT = 0x18
OP_TEST_RESET = 0x19
OP_TEST_RESET_ALL = 0x1A
OP_HEADER_QUEUE = 0x1B
OP_APB_HOLD = 0x20
OP_READ_NAMED = 0x21
OP_RESET_EDGE = 0x22
OP_READ_FIELD = 0x23
OP_PATH_COUNT = 0x24
OP_RESET_COMMIT = 0x25

LINK_AI = 1
LINK_GRANT = 2
LINK_PATH = 3

DOMAIN_CORE = 0
DOMAIN_IQ = 1
DOMAIN_APB = 2

READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2

# Checks of maci_ready at the first edge of a queued header
HEADER_AT_ONCE = 1
HEADER_BLOCKED = 2

# Expected-output windows in samples (16 core cycles each)
AI_EARLIEST = 380
AI_SLACK = 64
PATH_SLACK = 96
GRANT_SLACK = 24

NOISE_SIGMA = 2.0
SEARCH_QUEUE = 4

# Core cycles from the iq_clk edge that takes a sample to the cycle after its broadcast outside the
# accumulation, and from the iq_clk edge at which the iq domain's reset acts to the first cycle with
# smp_aligned low. That reset acts at the third iq_clk edge after iq_rst_n falls.
SAMPLE_CYCLES = 16
IQ_CYCLES = 4
BROADCAST_CYCLES = 9
FLUSH_CYCLES = 4
IQ_RESET_EDGES = 3
LAST_CHIP_CYCLES = 3
FILL_SAMPLES = 126


def timing_word(coherent_log, period):
    return (coherent_log << 16) | period


def pool_word(guard, timeout):
    return (timeout << 8) | guard


def config_fields(config):
    timing = config["TIMING"]
    dpcch = config["DPCCH_START"]
    search = config["SEARCH"]
    pool = config["POOL"]
    return {
        "search_en": config["CTRL"] & 1,
        "P": timing & 0xFFFF,
        "L": 256 << (timing >> 16 & 7),
        "offset": config["SLOT_OFFSET"] & 0xFFFF,
        "pre_code": config["PRE_CODE"] & 0x1FFF,
        "thresh": config["THRESH"] & 0xFF,
        "dpcch_chips": dpcch & 0xFFFF,
        "dpcch_slots": dpcch >> 16 & 0xF,
        "symbols": (search & 0xF) + 1,
        "path_thresh": search >> 16 & 0x7FFF,
        "ul_code": config["UL_CODE"] & 0xFFFFFF,
        "guard": pool & 0xFF,
        "timeout": pool >> 8 & 0xFF,
    }


class Case:
    """One bench run: its stream, its script and its expected link outputs."""

    def __init__(self, name, seed, total, plusargs):
        self.name = name
        self.plusargs = plusargs
        self.rng = np.random.default_rng(seed)
        self.total = total
        noise = self.rng.normal(0.0, NOISE_SIGMA, (total, 2)) + 1j * self.rng.normal(0.0, NOISE_SIGMA, (total, 2))
        self.field = noise
        self.samples = np.zeros((total, 2, 2), dtype=np.int64)
        self.quantized = 0
        self.script = []
        self.expect = []
        self.order = 0
        self.events = []
        self.slots = []
        self.manager = ResourceManager()
        self.apb = dict(DEFAULTS)
        self.apb_events = 0
        self.irq_en = 0
        self.core_in_reset = False
        self.active = config_fields(DEFAULTS)
        self.staged = None
        self.variant = 0
        self.on_allocation = None
        self.jobs = []
        self.ai_blocked = False
        self.blocked_results = 0
        self.allocate_in_block = 0
        self.watchdog_us = 0
        self.reported_ties = 0
        self.acc = (0, 0)
        self.uncertain = 0
        self.ai_release = 0
        self.ahead = []
        self.commit_pending = None
        self.status_uncertain = False
        self.stored = total
        self.timeout_before = None
        self.grant_held = False
        self.early_samples = set()

    # SCRIPT

    def op(self, index, code, a=0, b=0, c=0, variant=None):
        tag = self.variant if variant is None else variant
        self.script.append((int(index), tag, self.order, code, a & 0xFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))
        self.order += 1

    def write(self, index, name, value, error=0):
        if name in CONFIG_NAMES and not error:
            self.op(index, OP_POLL, ADDRESS["STATUS"], 0, 1)
        self.op(index, OP_WRITE, ADDRESS[name], value, error)
        if not error and name in self.apb:
            self.apb[name] = value & 0xFFFFFFFF
        if name == "IRQ_EN" and not error:
            self.irq_en = value & 0x1FF

    def configure(self, index, **values):
        for name, value in values.items():
            self.write(index, name, value)

    def commit(self, index, before_stream=False):
        """COMMIT, taken by the iq domain at its next slot start, or at once before the first sample."""
        self.op(index, OP_POLL, ADDRESS["STATUS"], 0, 1)
        self.op(index, OP_WRITE, ADDRESS["COMMIT"], 1, 0)
        if before_stream:
            self.op(index, OP_POLL, ADDRESS["STATUS"], 0, 1)
        self.staged = config_fields(self.apb)
        self.event(index + 0.2, "commit_request", before_stream)

    def _commit_request(self, time, before_stream):
        self.status_uncertain = False
        if before_stream:
            self.apb_events |= 1 << mg.EVENT_COMMIT
        else:
            self.commit_pending = time

    def expect_output(self, link, data, earliest, latest, optional=False):
        # Samples delivered ahead of time sit in the buffer, so outputs come that much later in samples
        for first, last, extra in self.ahead:
            if first <= earliest < last:
                latest += extra
        flags = (1 if optional else 0) | (self.variant << 4)
        entry = (link, flags, data, int(earliest), int(latest), self.order)
        self.expect.append(entry)
        self.order += 1
        return entry

    # SIGNALS

    def add(self, start, values, gains, pulse=(1.0, 0.5)):
        """Adds chips at two samples per chip, shaped by pulse, on both antennas."""
        if start < self.quantized:
            raise AssertionError(f"{self.name}: signal at {start} after quantization at {self.quantized}")
        for antenna in range(2):
            for tap, weight in enumerate(pulse):
                positions = start + tap + 2 * np.arange(len(values))
                keep = positions < self.total
                self.field[positions[keep], antenna] += weight * gains[antenna] * values[keep]

    def quantize(self, upto):
        upto = min(upto, self.total)
        if upto <= self.quantized:
            return
        part = self.field[self.quantized:upto]
        for antenna in range(2):
            self.samples[self.quantized:upto, antenna, 0] = np.clip(np.round(part[:, antenna].real), -128, 127)
            self.samples[self.quantized:upto, antenna, 1] = np.clip(np.round(part[:, antenna].imag), -128, 127)
        self.quantized = upto

    def random_gains(self, low, high):
        amplitude = self.rng.uniform(low, high)
        return [amplitude * np.exp(1j * self.rng.uniform(0, 2 * np.pi)),
                amplitude * self.rng.uniform(0.6, 1.0) * np.exp(1j * self.rng.uniform(0, 2 * np.pi))]

    # TIMELINE

    def slot(self, start, fields, preamble=None, lost=False, margin=None):
        """Appends a slot. preamble is (signature, delay) or None.

        margin "tie" makes delays d and d + 1 nearly equal, "above" and "below"
        put the best energy just over or just under the threshold.
        """
        slot = {"number": len(self.slots), "start": start, "fields": dict(fields),
                "preamble": preamble, "lost": lost, "length": 2 * fields["P"], "margin": margin}
        self.slots.append(slot)
        if preamble is not None:
            slot["gains"] = self.random_gains(11.0, 14.0)
            slot["pulse"] = (1.0, 0.5)
            first, values = self.preamble_field(slot, slot["gains"], slot["pulse"])
            self.field[first:first + len(values)] += values
        if margin is not None:
            self.event(start + 0.4, "tune", slot)
        self.event(start + 0.5, "boundary", slot)
        if fields["search_en"] and not lost:
            self.event(start + 2 * fields["L"] + 130, "accumulated", slot)
            self.event(start + 2 * fields["L"] + 384 + 0.6, "result", slot)
        return slot

    def preamble_field(self, slot, gains, pulse):
        fields = slot["fields"]
        signature, delay = slot["preamble"]
        chips = receiver.preamble_chips(fields["pre_code"], signature, fields["L"] + 64)
        first = slot["start"] + delay
        length = min(2 * len(chips) + len(pulse), self.total - first)
        values = np.zeros((length, 2), dtype=complex)
        for antenna in range(2):
            for tap, weight in enumerate(pulse):
                positions = tap + 2 * np.arange(len(chips))
                keep = positions < length
                values[positions[keep], antenna] += weight * gains[antenna] * chips[keep]
        return first, values

    def trial_detection(self, slot, gains, pulse, others):
        fields = slot["fields"]
        start = slot["start"]
        first, values = self.preamble_field(slot, gains, pulse)
        region = others.copy()
        offset = first - start
        span = min(len(values), len(region) - offset)
        region[offset:offset + span] += values[:span]
        window = region[:2 * fields["L"] + 128]
        quantized = np.zeros((len(window), 2, 2), dtype=np.int64)
        quantized[:, :, 0] = np.clip(np.round(window.real), -128, 127)
        quantized[:, :, 1] = np.clip(np.round(window.imag), -128, 127)
        return receiver.detect(quantized, fields["pre_code"], fields["L"], fields["thresh"]), region

    def _tune(self, time, slot):
        """Searches the preamble's pulse or gain for the slot's margin."""
        fields = slot["fields"]
        start = slot["start"]
        signature, delay = slot["preamble"]
        if start < self.quantized:
            raise AssertionError(f"{self.name}: slot {slot['number']} tuned after quantization")
        end = min(start + 2 * fields["P"] + 256, self.total)
        first, values = self.preamble_field(slot, slot["gains"], slot["pulse"])
        others = self.field[start:end].copy()
        others[first - start:first - start + len(values)] -= values[:end - first]
        chosen = None
        if slot["margin"] == "tie":
            for weight in np.linspace(0.96, 1.04, 81):
                found, region = self.trial_detection(slot, slot["gains"], (1.0, weight), others)
                energy = found["energy"][signature]
                ranked = np.sort(energy)[::-1]
                gap = (int(ranked[0]) - int(ranked[1])) / max(int(ranked[0]), 1)
                if found["result"] is not None and found["result"][0] == signature and \
                        found["result"][1] in (delay, delay + 1) and (chosen is None or gap < chosen[0]):
                    chosen = (gap, region, (1.0, weight), slot["gains"])
        else:
            low, high = 0.05, 1.5
            for _ in range(24):
                scale = (low + high) / 2
                gains = [gain * scale for gain in slot["gains"]]
                found, region = self.trial_detection(slot, gains, slot["pulse"], others)
                if found["result"] is not None:
                    high = scale
                    if slot["margin"] == "above":
                        chosen = (scale, region, slot["pulse"], gains)
                else:
                    low = scale
                    if slot["margin"] == "below":
                        chosen = (scale, region, slot["pulse"], gains)
        if chosen is None:
            raise AssertionError(f"{self.name}: no {slot['margin']} margin found for slot {slot['number']}")
        self.field[start:end] = chosen[1]
        slot["pulse"] = chosen[2]
        slot["gains"] = chosen[3]

    def event(self, time, kind, *args):
        heapq.heappush(self.events, (time, self.order, kind, args))
        self.order += 1

    def layout(self, first, count, fields, preambles, lost=(), margins=None):
        """count slots from sample first; preambles maps slot offset to (s, d)."""
        start = first
        made = []
        margins = margins or {}
        for number in range(count):
            made.append(self.slot(start, fields, preambles.get(number), number in lost, margins.get(number)))
            start += 2 * fields["P"]
        return made, start

    # MODEL EVENTS

    def run(self):
        while self.events:
            time, _, kind, args = heapq.heappop(self.events)
            getattr(self, "_" + kind)(time, *args)

    def _boundary(self, time, slot):
        if self.commit_pending is not None and slot["start"] > self.commit_pending + 8:
            self.apb_events |= 1 << mg.EVENT_COMMIT
            self.commit_pending = None
        # Releases at a boundary are judged with the timeout of the set active before it
        timeout = slot["fields"]["timeout"] if self.timeout_before is None else self.timeout_before
        self.timeout_before = slot["fields"]["timeout"]
        if self.core_in_reset:
            return
        self.manager.slot_boundary(timeout)

    def _accumulated(self, time, slot):
        if not self.core_in_reset and not slot.get("killed"):
            self.acc = (8 * 32 * slot["fields"]["L"], 32 * slot["fields"]["L"])

    def _result(self, time, slot):
        if self.core_in_reset or slot.get("killed"):
            return
        if slot.get("defer", time) > time:
            # The result waits in the result register and is judged when the AI link takes it
            self.event(slot["defer"], "result", slot)
            return
        fields = slot["fields"]
        start = slot["start"]
        self.quantize(start + 2 * fields["L"] + 128)
        found = receiver.detect(self.samples[start:start + 2 * fields["L"] + 128],
                                fields["pre_code"], fields["L"], fields["thresh"])
        slot["detection"] = found
        result = found["result"]
        intended = slot["preamble"]
        if slot["margin"] == "below":
            intended = None
        elif slot["margin"] == "tie" and result is not None and result[1] == intended[1] + 1:
            intended = result
        if intended is not None and result != tuple(intended):
            raise AssertionError(f"{self.name}: slot {slot['number']} detects {result}, sent {slot['preamble']}")
        if intended is None and result is not None:
            raise AssertionError(f"{self.name}: slot {slot['number']} detects {result} on noise")
        if result is None:
            return
        if self.ai_blocked:
            self.blocked_results += 1
            if self.blocked_results > self.allocate_in_block:
                self.manager.drop_result()
                return
        signature, delay = result
        waiting = sum(1 for job in self.jobs if not job.get("killed") and job.get("end", time + 1) > time)
        resource = self.manager.result(signature, delay, fields["guard"], waiting < SEARCH_QUEUE)
        if resource is None:
            return
        earliest = start + 2 * fields["L"] + AI_EARLIEST
        latest = earliest + AI_SLACK if not self.ai_blocked else self.ai_release + AI_SLACK
        self.expect_output(LINK_AI, (resource << 4) | signature, earliest, latest)
        self.queue_job(slot, resource, delay, time)
        if slot.get("stale"):
            slot["job"]["killed"] = True
        if self.on_allocation:
            self.on_allocation(self, slot, resource, signature, delay, time)

    def queue_job(self, slot, resource, delay, time):
        fields = slot["fields"]
        target = slot["number"] + fields["dpcch_slots"]
        job = {"slot": slot, "target": target, "resource": resource, "delay": delay,
               "fields": dict(fields), "dpcch": None}
        self.jobs.append(job)
        slot["job"] = job
        if target < len(self.slots) and 2 * fields["dpcch_chips"] + delay - 8 >= self.slots[target]["length"]:
            # A slot made shorter by a commit can end before the job's position, so the stream never
            # reaches its start and the job is dropped with no list once its slot has passed
            job["end"] = self.slots[target]["start"] + self.slots[target]["length"]
        elif target < len(self.slots):
            start = self.slots[target]["start"] + 2 * fields["dpcch_chips"] + delay - 8
            job["start"] = start
            end = start + 512 * fields["symbols"] + 14
            job["end"] = end
            self.event(end + 0.7, "job_end", job)

    def transmit_dpcch(self, job, paths, interference=True):
        """DPCCH of the job's user on paths [(extra delay, relative gain)]."""
        fields = job["fields"]
        code = fields["ul_code"] + job["resource"]
        symbols = fields["symbols"] + 1
        bits = self.rng.choice([-1, 1], symbols)
        chips = receiver.dpcch_chips(code, symbols, bits)
        gains = self.random_gains(14.0, 18.0)
        first = job["start"] + 8
        for extra, weight in paths:
            self.add(first + extra, chips, [weight * gain for gain in gains])
        if interference:
            qpsk = (self.rng.choice([-1, 1], 64) + 1j * self.rng.choice([-1, 1], 64))
            self.add(first - 128, qpsk, [1.6 * gain for gain in gains])
        job["dpcch"] = paths
        job["chips"] = chips
        job["gains"] = gains

    def tie_paths(self, job, kind):
        """Retunes the second path so that two antenna-0 paths differ by less than 2^7 in energy.

        kind picks which path is larger (bit 0) and the value of bit 7 of the larger energy (bit 1).
        With bit 1 set the smaller energy is also sought with bit 7 clear under the same upper bits.
        """
        fields = job["fields"]
        start = job["start"]
        end = start + 512 * fields["symbols"] + 16
        extra, weight = job["dpcch"][1]
        first = job["start"] + 8 + extra
        chips = job["chips"]
        code = fields["ul_code"] + job["resource"]
        best = None
        coarse = None
        trials = list(np.linspace(0.9, 1.1, 101))
        while trials:
            trial = trials.pop(0)
            delta = (trial - weight) * np.array(job["gains"])
            field = self.field[start:end].copy()
            for antenna in range(2):
                for tap, shape in enumerate((1.0, 0.5)):
                    positions = first - start + tap + 2 * np.arange(len(chips))
                    keep = positions < len(field)
                    field[positions[keep], antenna] += shape * delta[antenna] * chips[keep]
            samples = np.zeros((len(field), 2, 2), dtype=np.int64)
            samples[:, :, 0] = np.clip(np.round(field.real), -128, 127)
            samples[:, :, 1] = np.clip(np.round(field.imag), -128, 127)
            energy = receiver.dpcch_search(samples, 0, code, fields["symbols"])[0]
            main, second = int(energy[8]), int(energy[8 + extra])
            gap = abs(main - second)
            if coarse is None or (coarse[2] and gap < coarse[0]):
                coarse = (gap, trial, True)
            if not trials and coarse[2]:
                # Fine search around the closest coarse weight, also turning the second path's phase,
                # because the truncated sums move in steps of about a thousand along one phase alone
                trials = [abs(coarse[1]) * np.exp(1j * angle) + step
                          for angle in (0.0, 0.04, -0.04, 0.08, -0.08, 0.12, -0.12, 0.16, -0.16, 0.2, -0.2,
                                        0.24, -0.24, 0.28, -0.28, 0.32, -0.32)
                          for step in np.linspace(-0.003, 0.003, 61)]
                coarse = (coarse[0], coarse[1], False)
            larger = max(main, second)
            smaller = min(main, second)
            wanted = (main > second) == bool(kind & 1) and (larger >> 7 & 1) == (kind >> 1 & 1)
            # With bit 7 set in the larger energy, the smaller one should have it clear under the same
            # upper bits, so that the order rests on bit 7 against the lower bits
            straddle = (smaller >> 7 & 1) == 0 and larger >> 8 == smaller >> 8
            # Prefer a gap under 2^7, then the wanted order and bits, then the closest pair
            score = (gap >= 128, 0 if wanted and (straddle or not kind & 2) else 1 if wanted else 2, gap)
            if best is None or score < best[2]:
                best = (gap, trial, score)
            if not coarse[2] and score[:2] == (False, 0):
                break
        if best is None or best[0] >= 128:
            return False
        delta = (best[1] - weight) * np.array(job["gains"])
        self.add(first, chips, delta)
        job["dpcch"][1] = (extra, best[1])
        return True

    def _job_end(self, time, job):
        if self.core_in_reset or job.get("killed"):
            return
        fields = job["fields"]
        start = job["start"]
        self.quantize(start + 512 * fields["symbols"] + 16)
        energy = receiver.dpcch_search(self.samples, start, fields["ul_code"] + job["resource"], fields["symbols"])
        if not receiver.path_order_is_robust(energy, fields["path_thresh"]):
            self.reported_ties += 1
        paths = receiver.pick_paths(energy, fields["path_thresh"])
        job["paths"] = paths
        end = start + 512 * fields["symbols"] + 14
        job["expected"] = [self.expect_output(LINK_PATH, word, end, end + PATH_SLACK, optional=job.get("optional", False))
                           for word in receiver.path_words(job["resource"], job["delay"], paths)]

    def _header(self, time, data):
        grant = self.manager.header(data >> 16 & 0x1F, data & 0xFFFF)
        if grant is not None and self.grant_held:
            self.manager.granting.add(grant >> 16)
        if grant is not None:
            self.expect_output(LINK_GRANT, grant, time, time + GRANT_SLACK)

    def header(self, index, resource, ernti):
        self.event(index + 0.25, "single_header", (resource << 16) | ernti)

    def _single_header(self, time, data):
        # A header that is dropped must find maci_ready high at once
        dropped = self.manager.state[data >> 16 & 0x1F] == mg.FREE
        self.op(int(time), OP_HEADER, 0, data, 1 if dropped else 0)
        self._header(time, data)

    def header_pair(self, index, first, second):
        self.op(index, OP_HEADER_PAIR, 0, first, second)
        self.event(index + 0.25, "header", first)
        self.event(index + 0.26, "header", second)

    def _call(self, time, function):
        function(self, time)

    def at(self, time, function):
        self.event(time, "call", function)

    # REGISTER CHECKS

    def read(self, index, name, expected=None, mask=0xFFFFFFFF):
        self.event(index + 0.3, "read", name, expected, mask)

    def _read(self, time, name, expected, mask):
        if expected is None:
            expected = self.model_register(name)
        if name == "STATUS" and self.status_uncertain and self.commit_pending is None:
            # Whether the default set sent after an APB reset shows as a pending commit is left open
            mask &= ~1
        self.op(int(time), OP_READ, ADDRESS[name], expected, mask)

    def model_register(self, name):
        manager = self.manager
        if name == "EVENTS":
            self.apb_events |= manager.events
            manager.events = 0
            return self.apb_events
        if name == "STATUS":
            pending = int(self.commit_pending is not None)
            return (manager.held() << 8) | (int(self.core_in_reset) << 1) | pending
        if name == "CNT_HEADER":
            return manager.counters["header"]
        if name == "CNT_RESULT":
            return manager.counters["result"]
        if name == "CNT_LOST":
            return manager.counters["lost"]
        if name == "CNT_ALLOC":
            return manager.counters["alloc"]
        if name == "LAST_DET":
            return manager.last_det
        if name == "MISMATCH":
            return manager.mismatch_word()
        if name == "ID":
            return ID_VALUE
        if name == "IRQ_EN":
            return self.irq_en
        if name == "ACC_UPDATES":
            return self.acc[0]
        if name == "ACC_CYCLES":
            return self.acc[1]
        return self.apb[name]

    def check_events(self, index, mask=0x1FF, clear=True, partial=False):
        """Reads EVENTS against the model, checks apb_irq and clears them."""
        self.event(index + 0.3, "check_events", mask, clear, partial)

    def _check_events(self, time, mask, clear, partial=False):
        value = self.model_register("EVENTS")
        self.op(int(time), OP_READ, ADDRESS["EVENTS"], value, mask & ~self.uncertain)
        if self.irq_en & self.uncertain == 0:
            self.op(int(time), OP_IRQ, 1 if value & self.irq_en else 0)
        if partial and value & (value - 1):
            # Clearing the lowest bit alone must keep the others
            lowest = value & -value
            self.op(int(time), OP_WRITE, ADDRESS["EVENTS"], lowest, 0)
            self.op(int(time), OP_READ, ADDRESS["EVENTS"], value & ~lowest, mask & ~self.uncertain)
            self.op(int(time), OP_WAIT, 4)
            if self.irq_en & self.uncertain == 0:
                self.op(int(time), OP_IRQ, 1 if value & ~lowest & self.irq_en else 0)
        if clear:
            self.uncertain = 0
            self.op(int(time), OP_WRITE, ADDRESS["EVENTS"], 0x1FF, 0)
            self.apb_events = 0
            self.op(int(time), OP_WAIT, 4)
            self.op(int(time), OP_IRQ, 0)

    def check_status(self, index, names=("STATUS", "CNT_HEADER", "CNT_RESULT", "CNT_LOST", "CNT_ALLOC", "LAST_DET")):
        for name in names:
            self.read(index, name)

    def check_mismatch(self, index):
        self.event(index + 0.3, "check_mismatch")

    def _check_mismatch(self, time):
        # A released resource keeps its flag until it is allocated again, so every bit is compared.
        self.op(int(time), OP_READ, ADDRESS["MISMATCH"], self.manager.mismatch_word(), 0xFFFFFFFF)

    # RESETS OF ONE DOMAIN

    def core_reset(self, index, cycles, header):
        self.op(index, OP_RESET, DOMAIN_CORE, cycles, header)
        self.event(index + 0.1, "core_reset")
        self.event(index + 0.25, "header", header)

    def _core_reset(self, time):
        # Events raised before the reset have reached EVENTS by then
        self.apb_events |= self.manager.events
        self.manager.reset()
        self.acc = (0, 0)
        for job in self.jobs:
            job["killed"] = True
        for slot in self.slots:
            if slot["start"] < time < slot["start"] + 2 * slot["fields"]["L"] + 384 + 1:
                slot["killed"] = True
        self.uncertain |= (1 << mg.EVENT_OVERFLOW) | (1 << mg.EVENT_SLOT_LOST) | (1 << mg.EVENT_COMMIT)

    def iq_reset(self, index, cycles, lag=0, early=False):
        """iq reset at the edge that takes sample index - 1, or lag core cycles after it, which keeps that sample.

        With early, sample index - 1 is sent right after the one before it, 12 cycles ahead of its turn.
        """
        if early:
            self.op(index - 20, OP_BURST, index - 1, index)
            self.early_samples.add(index - 1)
        self.op(index, OP_RESET, DOMAIN_IQ, cycles, lag)
        self.event(index + 0.1, "iq_reset", lag)

    def take_cycle(self, sample):
        """Core cycle of the iq_clk edge that takes a sample, counted from the edge that takes sample 0."""
        cycle = SAMPLE_CYCLES * sample
        if sample in self.early_samples:
            cycle -= SAMPLE_CYCLES - IQ_CYCLES
        return cycle

    def broadcast_cycle(self, sample):
        """Core cycle after the searcher sees a sample, counted from the iq_clk edge that takes sample 0."""
        cycle = self.take_cycle(sample) + BROADCAST_CYCLES
        before = [slot for slot in self.slots if slot["start"] <= sample]
        if before:
            slot = max(before, key=lambda item: item["start"])
            position = sample - slot["start"]
            if slot["fields"]["search_en"] and FILL_SAMPLES <= position < FILL_SAMPLES + 2 * slot["fields"]["L"]:
                # A chip pops its pair in two successive cycles once both samples are in the buffer. The lanes
                # take one chip in each 32 cycles, so a sample sent ahead still pops at its usual cycle.
                cycle = SAMPLE_CYCLES * sample + BROADCAST_CYCLES + (SAMPLE_CYCLES if position % 2 == 0 else 1)
        return cycle

    def _iq_reset(self, time, lag=0):
        # The sample at the reset's index is the new timebase's first, so a slot that starts there is new
        before = [slot for slot in self.slots if slot["start"] < int(time)]
        for slot in before:
            read_from = slot["start"] + 2 * slot["fields"]["L"] + 128
            if time < read_from:
                slot["killed"] = True
            elif time < slot["start"] + 2 * slot["fields"]["L"] + 384 + 1:
                # A readout runs on, so its result is allocated, but its DPCCH job belongs to the old timebase
                slot["stale"] = True
        # Every job made so far belongs to the old timebase. That includes the job of a result still waiting
        # for the AI link, which the model allocates at its result time. A search ends normally only if its
        # last sample was broadcast LAST_CHIP_CYCLES before the flush, and its list may already be expected
        # when the reset comes a sample after that one.
        fall_edge = self.take_cycle(int(time) - 1)
        flush = fall_edge + IQ_CYCLES * (lag // IQ_CYCLES + IQ_RESET_EDGES) + FLUSH_CYCLES
        for job in self.jobs:
            if job.get("start") is None:
                job["killed"] = True
                continue
            last = job["start"] + 512 * job["fields"]["symbols"] + 13
            if flush - self.broadcast_cycle(last) < LAST_CHIP_CYCLES:
                job["killed"] = True
                for entry in job.pop("expected", []):
                    self.expect.remove(entry)
        # Only a slot still in fill or accumulation is lost, since a readout runs on through the reset
        if any(slot["fields"]["search_en"] and time < slot["start"] + 2 * slot["fields"]["L"] + 128 for slot in before):
            self.manager.slot_lost()
        self.uncertain |= (1 << mg.EVENT_OVERFLOW) | (1 << mg.EVENT_COMMIT)

    def apb_reset(self, index, cycles):
        self.op(index, OP_RESET, DOMAIN_APB, cycles)
        self.apb = dict(DEFAULTS)
        self.irq_en = 0
        self.staged = config_fields(DEFAULTS)
        self.event(index + 0.1, "apb_reset")

    def _apb_reset(self, time):
        self.manager.events = 0
        self.apb_events = 0
        self.status_uncertain = True
        self.uncertain |= 1 << mg.EVENT_COMMIT

    def all_reset(self, index, cycles, header=None, gap=0):
        """Reset of all three domains with test_mode high, optionally with a header gap cycles after the core release."""
        flags = cycles | gap << 8 | (0 if header is None else 1 << 16)
        self.op(index, OP_TEST_RESET_ALL, 0, flags, header or 0)
        self.apb = dict(DEFAULTS)
        self.irq_en = 0
        self.staged = config_fields(DEFAULTS)
        self.event(index + 0.1, "all_reset")
        if header is not None:
            self.event(index + 0.25, "header", header)

    def _all_reset(self, time):
        # Core part
        self.manager.reset()
        self.acc = (0, 0)
        for job in self.jobs:
            job["killed"] = True
        for slot in self.slots:
            if slot["start"] < time < slot["start"] + 2 * slot["fields"]["L"] + 384 + 1:
                slot["killed"] = True

        # The iq domain is in reset for as long as the core is, and the core has no slot in progress when
        # it sees the iq reset, so no slot is counted as lost and no sample as an overflow.
        # APB part: events and copies start again from the defaults.
        self.apb_events = 0
        self.commit_pending = None
        self.status_uncertain = True
        self.uncertain = 1 << mg.EVENT_COMMIT

    def read_range(self, index, name, low, high):
        self.op(index, OP_READ_RANGE, ADDRESS[name], low, high)

    # OUTPUT

    def write_files(self, directory):
        self.quantize(self.total)
        header = f"// generated by {COMMAND}, do not edit\n"
        words = self.samples & 0xFF
        with open(os.path.join(directory, f"{self.name}_samples.memh"), "w") as handle:
            handle.write(header)
            for index in range(min(self.total, self.stored)):
                value = (words[index, 1, 1] << 24) | (words[index, 1, 0] << 16) | (words[index, 0, 1] << 8) | words[index, 0, 0]
                handle.write(f"{value:08x}\n")
        script = sorted(self.script, key=lambda item: (item[0], item[2]))
        meta = (0, 0, -1, OP_META, self.total, self.watchdog_us, len(script) + 1)
        with open(os.path.join(directory, f"{self.name}_script.memh"), "w") as handle:
            handle.write(header)
            for index, variant, _, code, a, b, c in [meta] + script:
                handle.write(f"{index:08x}{code:02x}{variant & 0xF:01x}{a:05x}{b:08x}{c:08x}\n")
        expect = sorted(self.expect, key=lambda item: item[5])
        with open(os.path.join(directory, f"{self.name}_expect.memh"), "w") as handle:
            handle.write(header)
            handle.write(f"{0:02x}{0:02x}0000{len(expect):08x}{0:08x}{0:08x}\n")
            for link, flags, data, earliest, latest, _ in expect:
                handle.write(f"{link:02x}{flags:02x}0000{data:08x}{max(earliest, 0):08x}{latest:08x}\n")


# RUNS

BENCH_PERIOD = 512
BENCH_LOG_L = 0
PRE_CODE = 0x05A3
UL_CODE = 0x0A5F3C
THRESH = 160
PATH_THRESH = 12


def bench_config(period=BENCH_PERIOD, log_l=BENCH_LOG_L, guard=2, timeout=3, dpcch_slots=1, dpcch_chips=100,
                 search_en=1, offset=0, thresh=THRESH, symbols=1, path_thresh=PATH_THRESH):
    return {
        "CTRL": search_en,
        "TIMING": timing_word(log_l, period),
        "SLOT_OFFSET": offset,
        "PRE_CODE": PRE_CODE,
        "THRESH": thresh,
        "DPCCH_START": (dpcch_slots << 16) | dpcch_chips,
        "SEARCH": (path_thresh << 16) | (symbols - 1),
        "UL_CODE": UL_CODE,
        "POOL": pool_word(guard, timeout),
    }


def startup(case, config, irq_en=0, guard=True):
    case.write(0, "IRQ_EN", irq_en)
    case.configure(0, **config)
    for name in CONFIG_NAMES + ["IRQ_EN"]:
        case.op(0, OP_READ, ADDRESS[name], config.get(name, irq_en), 0xFFFFFFFF)
    case.commit(0, before_stream=True)
    case.check_events(0)
    if irq_en and guard:
        case.op(0, OP_IRQ_GUARD, 1)
    case.op(0, OP_START)


def random_preambles(case, slots, used=None):
    chosen = {}
    for number in slots:
        chosen[number] = (int(case.rng.integers(0, 16)), int(case.rng.integers(0, 128)))
    return chosen


MULTIPATH = [(0, 1.0), (3, 0.8), (-5, 0.6), (6, 0.45)]


def multipath(case):
    spread = [(0, 1.0)]
    for extra, weight in MULTIPATH[1:]:
        if case.rng.random() < 0.8:
            spread.append((extra, weight * case.rng.uniform(0.8, 1.2)))
    return spread


def workload(slots=36):
    period = BENCH_PERIOD
    total = 2 * period * slots + 64
    case = Case("workload", 101, total, "+test=workload")
    config = bench_config()
    irq_guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_OVERFLOW) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, config, irq_guarded)
    for link in (LINK_AI, LINK_GRANT, LINK_PATH):
        case.op(0, OP_READY, link, READY_RANDOM)
    fields = case.staged
    preambles = random_preambles(case, range(2, slots))
    preambles[2] = (0, 0)
    preambles[3] = (15, 127)
    preambles[4] = (5, 64)
    made, end = case.layout(0, slots, fields, preambles)

    def allocated(case, slot, resource, signature, delay, time):
        job = slot["job"]
        number = slot["number"]
        if job.get("start") is not None and job["target"] < slots - 1:
            paths = multipath(case)
            if number % 3 == 0:
                # Two equal paths, so that their order rests on the low energy bits
                paths[1:2] = [(3, 1.0)]
            case.transmit_dpcch(job, paths)
            if number % 3 == 0:
                case.tie_paths(job, number // 3 % 4)
        ernti = int(case.rng.integers(1, 0xFFFF))
        kind = number % 4
        if number + 2 >= slots:
            return
        first = made[number + 1]["start"] + 880
        if kind != 1:
            case.header(first, resource, ernti)
        second = made[number + 2]["start"] + 600
        if kind == 0:
            case.header(second, resource, ernti)
        elif kind == 2:
            case.header(second, resource, ernti ^ 0x5A5A)
        elif kind == 3 and number + 4 < slots:
            case.header(made[number + 4]["start"] + 600, resource, ernti)
        if kind == 0 and number == 12:
            # This user's headers stream across the boundary that releases the user of slot 11, so a
            # header in flight there must still be taken and restart only its own timeout
            stream_from = made[number + 3]["start"] - 40
            data = (resource << 16) | ernti
            case.op(stream_from, OP_HEADER_STREAM, 0, data, 64 * 16)
            case.event(stream_from + 0.25, "header", data)
            case.event(stream_from + 63.5, "header", data)

    case.on_allocation = allocated
    for slot in made[1:]:
        index = slot["start"] + 400
        case.check_status(index)
        case.check_mismatch(index)
        case.check_events(index)
    case.op(made[3]["start"] + 420, OP_ACC_FIGURE, 0, 8 * 32 * fields["L"], 32 * fields["L"])
    case.op(made[4]["start"], OP_POWER_WINDOW, 0)
    case.op(made[slots - 1]["start"], OP_POWER_WINDOW, 1)
    case.op(made[6]["start"], OP_HANDOFF, 0)
    case.op(made[slots - 2]["start"], OP_HANDOFF, 1, slots - 8)
    case.run()
    case.op(end, OP_END)
    case.watchdog_us = int(total * 16 * 8.2 / 1000 * 1.3) + 200
    return case


def idle(slots=2):
    period = DEFAULTS["TIMING"] & 0xFFFF
    total = 2 * period + 2048
    case = Case("idle", 202, total, "+test=idle")
    for name in CONFIG_NAMES:
        case.op(0, OP_READ, ADDRESS[name], DEFAULTS[name], 0xFFFFFFFF)
    for name in ("ID", "STATUS", "EVENTS", "IRQ_EN", "CNT_HEADER", "CNT_RESULT", "CNT_LOST", "CNT_ALLOC",
                 "MISMATCH", "LAST_DET", "ACC_UPDATES", "ACC_CYCLES"):
        case.op(0, OP_READ, ADDRESS[name], ID_VALUE if name == "ID" else 0, 0xFFFFFFFF)
    case.op(0, OP_READ_ERROR, 0x060)
    case.op(0, OP_READ_ERROR, 0xFFC)
    case.op(0, OP_WRITE, 0x028, 0xFFFFFFFF, 1)
    case.op(0, OP_WRITE, ADDRESS["ID"], 0, 0)
    case.op(0, OP_WRITE, ADDRESS["CNT_ALLOC"], 0xFFFF, 0)
    case.op(0, OP_READ, ADDRESS["CNT_ALLOC"], 0, 0xFFFFFFFF)
    case.op(0, OP_READ, ADDRESS["COMMIT"], 0, 0xFFFFFFFF)
    case.op(0, OP_READ, ADDRESS["ID"], ID_VALUE, 0xFFFFFFFF)
    case.write(0, "IRQ_EN", 0x1FF)
    case.op(0, OP_READ, ADDRESS["IRQ_EN"], 0x1FF, 0xFFFFFFFF)
    case.op(0, OP_IRQ, 0)
    case.op(0, OP_IRQ_GUARD, 1)
    case.op(0, OP_START)
    fields = config_fields(DEFAULTS)
    preambles = {number: (3 + number, 40 + number) for number in range(slots)}
    made, end = case.layout(0, slots, fields, preambles)
    end = total - 64
    case.op(64, OP_POWER_WINDOW, 0)
    case.op(end - 200, OP_POWER_WINDOW, 1)

    # Reset of all three domains in test mode, after the idle window
    header = (31 << 16) | 0x0031
    case.all_reset(end - 180, TEST_RESET_CYCLES, header=header, gap=0)

    # Header for a free resource once every domain runs again
    case.op(end - 170, OP_HEADER, 0, header, 1)
    case.event(end - 170 + 0.25, "header", header)

    # Defaults and counters after the reset
    case.read(end - 120, "CNT_HEADER")

    # The default set reaches the iq domain before its first sample and is applied at once, so no
    # commit is pending by now, although the model leaves STATUS[0] open after every APB reset.
    case.op(end - 120, OP_READ, ADDRESS["STATUS"], 0, 0xFFFFFFFF)
    for name in CONFIG_NAMES:
        case.op(end - 120, OP_READ, ADDRESS[name], DEFAULTS[name], 0xFFFFFFFF)
    for slot in made:
        index = min(slot["start"] + 5000, total - 600)
        case.check_status(index, ("STATUS", "CNT_HEADER", "CNT_RESULT", "CNT_LOST", "CNT_ALLOC", "LAST_DET",
                                  "MISMATCH", "ACC_UPDATES", "ACC_CYCLES", "EVENTS"))
    case.run()
    case.op(end, OP_END)
    case.watchdog_us = int(total * 16 * 8.2 / 1000 * 1.3) + 200
    return case


def follow_users(case, repeat=True, dpcch=True):
    """Each allocated user sends DPCCH and its first header in the next slot."""
    users = {}

    def allocated(case, slot, resource, signature, delay, time):
        job = slot["job"]
        number = slot["number"]
        if dpcch and job.get("start") is not None:
            case.transmit_dpcch(job, multipath(case))
        ernti = int(case.rng.integers(1, 0xFFFF))
        users[resource] = ernti
        if number + 1 < len(case.slots):
            case.header(case.slots[number + 1]["start"] + 880, resource, ernti)
        if repeat and number + 2 < len(case.slots):
            case.header(case.slots[number + 2]["start"] + 600, resource, ernti)

    case.on_allocation = allocated
    return users


def periodic_checks(case, slots, names=None, offset=400):
    for slot in slots:
        index = slot["start"] + offset
        if names is None:
            case.check_status(index)
        else:
            case.check_status(index, names)
        case.check_mismatch(index)
        case.check_events(index)


def finish(case, end):
    case.run()
    case.op(end, OP_END)
    case.watchdog_us = int(end * 16 * 8.2 / 1000 * 1.5) + 300


AFTER_CORE_RESET = ("STATUS", "CNT_HEADER", "CNT_RESULT", "CNT_ALLOC")


def reset_core():
    case = Case("reset_core", 303, 14 * 1024 + 64, "+test=reset_core")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, bench_config(guard=2, timeout=3), guarded)
    fields = case.staged
    preambles = random_preambles(case, range(2, 14))
    made, end = case.layout(0, 14, fields, preambles)
    users = follow_users(case)
    periodic_checks(case, made[1:5])

    # First reset after one commit, long enough to read STATUS during it
    reset_at = made[5]["start"] + 300
    old_user = 1
    case.at(reset_at - 1, lambda case, time, at=reset_at: case.core_reset(
        at, 120, (old_user << 16) | users.get(old_user, 0x1234)))
    periodic_checks(case, made[6:8], AFTER_CORE_RESET)
    case.check_status(made[8]["start"] + 400, ("LAST_DET",))

    # Second reset after two commits, a single cycle long
    case.configure(made[8]["start"] + 500, THRESH=150)
    case.op(made[8]["start"] + 500, OP_WAIT, 1)
    case.at(made[8]["start"] + 499, lambda case, time: case.commit(made[8]["start"] + 501))
    for slot in made[9:]:
        slot["fields"]["thresh"] = 150
    reset_at = made[10]["start"] + 500
    case.at(reset_at - 1, lambda case, time, at=reset_at: case.core_reset(at, 1, (0 << 16) | users.get(0, 0x4321)))
    periodic_checks(case, made[8:10])
    periodic_checks(case, made[11:14], AFTER_CORE_RESET)
    finish(case, end)
    return case


def reset_iq():
    offset = 53
    slots_a, slots_b, slots_c = 5, 4, 3
    total = (slots_a + slots_b + slots_c) * 1024 + 3 * 2 * offset + 64
    case = Case("reset_iq", 405, total, "+test=reset_iq")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, bench_config(guard=2, timeout=3, offset=offset), guarded)
    fields = case.staged
    follow_users(case)

    made_a, _ = case.layout(2 * offset, slots_a, fields, {2: (9, 31), 4: (4, 77)})
    first_reset = made_a[4]["start"] + 600
    case.iq_reset(first_reset, 20)
    periodic_checks(case, made_a[1:4])

    made_b, _ = case.layout(first_reset + 2 * offset, slots_b, fields, {0: (12, 5), 1: (1, 120), 3: (7, 64)})
    case.configure(made_b[2]["start"] + 300, THRESH=150)
    case.commit(made_b[2]["start"] + 300)
    for slot in made_b[3:]:
        slot["fields"]["thresh"] = 150
    second_reset = made_b[3]["start"] + 600
    case.iq_reset(second_reset, 3)
    periodic_checks(case, made_b[:3])
    periodic_checks(case, made_b[3:4], ("STATUS", "CNT_HEADER", "CNT_RESULT", "CNT_ALLOC"))

    fields_c = dict(fields)
    fields_c["thresh"] = 150
    made_c, end = case.layout(second_reset + 2 * offset, slots_c, fields_c, {0: (2, 100), 1: (15, 0), 2: (6, 127)})
    periodic_checks(case, made_c)
    finish(case, end)
    return case


def reset_apb():
    long_period = DEFAULTS["TIMING"] & 0xFFFF
    total = 9 * 1024 + 4 * long_period + 64
    case = Case("reset_apb", 505, total, "+test=reset_apb")
    config = bench_config(guard=2, timeout=10)
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, config, guarded)
    fields = case.staged
    follow_users(case, repeat=False)
    made_a, start = case.layout(0, 5, fields, {3: (10, 90)})
    periodic_checks(case, made_a[1:4])

    # First reset after one commit: the defaults start with the next slot
    reset_at = made_a[4]["start"] + 200
    case.apb_reset(reset_at, 5)
    check_at = reset_at + 8
    for name in CONFIG_NAMES + ["IRQ_EN"]:
        case.op(check_at, OP_READ, ADDRESS[name], DEFAULTS.get(name, 0), 0xFFFFFFFF)
    case.check_status(check_at, ("STATUS", "CNT_HEADER", "CNT_RESULT", "CNT_LOST", "CNT_ALLOC", "LAST_DET"))
    case.check_events(made_a[4]["start"] + 400)
    defaults = config_fields(DEFAULTS)
    long_slot = case.slot(start, defaults, (3, 50))
    start += 2 * long_period

    # Commit again inside the long slot, active from the slot after it
    case.write(long_slot["start"] + 1000, "IRQ_EN", guarded)
    case.configure(long_slot["start"] + 1000, **config)
    case.commit(long_slot["start"] + 1000)
    case.check_status(long_slot["start"] + 2000)
    case.check_events(long_slot["start"] + 2000)
    made_b, start = case.layout(start, 2, fields, {0: (13, 3)})
    periodic_checks(case, made_b)

    # Second reset after two commits, again with a slot at the defaults
    reset_at = made_b[1]["start"] + 200
    case.apb_reset(reset_at, 2)
    case.check_status(reset_at + 8, ("STATUS", "CNT_HEADER", "CNT_RESULT", "CNT_LOST", "CNT_ALLOC", "LAST_DET"))
    case.check_events(made_b[1]["start"] + 400)
    second_long = case.slot(start, defaults, (5, 70))
    start += 2 * long_period
    recommit = second_long["start"] + 1000
    case.write(recommit, "IRQ_EN", guarded)
    case.configure(recommit, **config)
    case.commit(recommit)
    case.check_status(second_long["start"] + 2000)
    case.check_events(second_long["start"] + 2000)
    made_c, end = case.layout(start, 2, fields, {0: (0, 20), 1: (11, 99)})
    periodic_checks(case, made_c)
    finish(case, end)
    return case


def limits():
    total = 4 * 1000 + 2 * 1408 + 3 * 896 + 2 * 4288 + 700
    case = Case("limits", 606, total, "+test=limits")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_OVERFLOW) | (1 << mg.EVENT_SLOT_LOST)

    # Refused writes keep the old values
    case.op(0, OP_WRITE, ADDRESS["TIMING"], timing_word(0, 447), 1)
    case.op(0, OP_READ, ADDRESS["TIMING"], DEFAULTS["TIMING"], 0xFFFFFFFF)
    case.op(0, OP_WRITE, ADDRESS["TIMING"], timing_word(5, 0xFFFF), 1)
    case.op(0, OP_WRITE, ADDRESS["TIMING"], timing_word(4, 4287), 1)
    case.op(0, OP_READ, ADDRESS["TIMING"], DEFAULTS["TIMING"], 0xFFFFFFFF)
    case.op(0, OP_WRITE, ADDRESS["TIMING"], timing_word(4, 4288), 0)
    case.op(0, OP_WRITE, ADDRESS["TIMING"], timing_word(0, 500), 0)
    case.op(0, OP_WRITE, ADDRESS["SLOT_OFFSET"], 500, 1)
    case.op(0, OP_WRITE, ADDRESS["SLOT_OFFSET"], 499, 0)
    case.op(0, OP_READ, ADDRESS["SLOT_OFFSET"], 499, 0xFFFFFFFF)
    config = bench_config(period=500)
    case.write(0, "IRQ_EN", guarded)
    case.configure(0, **config)

    # Writes while a commit is pending are refused
    case.op(0, OP_WRITE, ADDRESS["COMMIT"], 1, 0)
    case.op(0, OP_WRITE, ADDRESS["THRESH"], 7, 1)
    case.op(0, OP_POLL, ADDRESS["STATUS"], 0, 1)
    case.op(0, OP_READ, ADDRESS["THRESH"], THRESH, 0xFFFFFFFF)
    case.op(0, OP_WRITE, ADDRESS["COMMIT"], 1, 0)
    case.op(0, OP_READ, ADDRESS["STATUS"], 1, 1)
    case.op(0, OP_POLL, ADDRESS["STATUS"], 0, 1)
    case.op(0, OP_WRITE, ADDRESS["COMMIT"], 1, 0)
    case.op(0, OP_WRITE, ADDRESS["COMMIT"], 1, 1)
    case.op(0, OP_POLL, ADDRESS["STATUS"], 0, 1)
    case.staged = config_fields(case.apb)
    case.event(0.1, "commit_request", True)
    case.check_events(0)
    case.op(0, OP_IRQ_GUARD, 1)
    case.op(0, OP_START)
    follow_users(case, repeat=False)

    fields_a = case.staged
    made_a, start = case.layout(0, 4, fields_a, {2: (6, 17), 3: (14, 101)})
    periodic_checks(case, made_a[1:4])

    # Commit of a new pair in the last APB cycle before slot 3 starts
    case.write(made_a[2]["start"] + 300, "TIMING", timing_word(1, 704))
    case.op(made_a[3]["start"] - 6, OP_COMMIT_EDGE, made_a[3]["start"])
    case.event(made_a[3]["start"] - 1, "commit_request", False)
    case.read(made_a[3]["start"] + 700, "ACC_UPDATES")
    case.read(made_a[3]["start"] + 700, "ACC_CYCLES")
    fields_b = config_fields(case.apb)
    made_b, start = case.layout(start, 2, fields_b, {0: (3, 44), 1: (9, 126)})
    case.op(made_b[0]["start"] + 20, OP_POLL, ADDRESS["STATUS"], 0, 1)
    for slot in made_b:
        case.read(slot["start"] + 1300, "ACC_UPDATES")
        case.read(slot["start"] + 1300, "ACC_CYCLES")
    periodic_checks(case, made_b)

    # P = L + 192 exactly
    case.write(made_b[1]["start"] + 600, "TIMING", timing_word(0, 448))
    case.commit(made_b[1]["start"] + 600)
    fields_c = config_fields(case.apb)
    made_c, start = case.layout(start, 3, fields_c, {0: (1, 0), 1: (11, 64), 2: (8, 127)})
    periodic_checks(case, made_c, offset=300)
    case.read(made_c[2]["start"] + 300, "ACC_UPDATES")
    case.read(made_c[2]["start"] + 300, "ACC_CYCLES")

    # The longest coherent length at its shortest period
    case.write(made_c[2]["start"] + 400, "TIMING", timing_word(4, 4288))
    case.commit(made_c[2]["start"] + 400)
    fields_d = config_fields(case.apb)
    made_d, _ = case.layout(start, 1, fields_d, {0: (12, 33)})
    case.read(start + 8500, "ACC_UPDATES")
    case.read(start + 8500, "ACC_CYCLES")
    end = start + 2 * 4288 + 600
    periodic_checks(case, made_d, offset=300)
    finish(case, end)
    return case


def stalls_variant(dropped):
    total = 12 * 1024 + 64
    case = Case("stalls", 707, total, "+test=stalls")
    guarded = (1 << mg.EVENT_MISMATCH)
    startup(case, bench_config(guard=2, timeout=100, dpcch_slots=4), guarded)
    fields = case.staged
    follow_users(case, repeat=False, dpcch=False)
    preambles = {2: (1, 10), 3: (2, 20), 4: (3, 30), 5: (4, 40), 8: (14, 85), 11: (5, 50)}
    margins = {2: "tie", 3: "above", 4: "tie", 5: "tie", 8: "tie", 11: "tie"}
    made, end = case.layout(0, 12, fields, preambles, lost={10}, margins=margins)

    # A burst that fills the buffer close to full without loss
    near_full = made[8]["start"] + 128 + 10
    case.op(near_full - 20, OP_BURST, near_full, near_full + 332)
    case.ahead.append((near_full, made[9]["start"], 332))
    case.on_allocation = None
    periodic_checks(case, made[1:3])

    # AI link held not-ready over four slot results
    hold_from = made[2]["start"]
    release = made[6]["start"] + 20
    case.op(hold_from, OP_READY, LINK_AI, READY_LOW, variant=0)
    case.op(release - 2, OP_VARIANT, ADDRESS["CNT_RESULT"], 4, variant=0)
    case.op(release, OP_READY, LINK_AI, READY_HIGH, variant=0)
    case.ai_release = release

    def block(case, time):
        case.variant = dropped + 1
        case.ai_blocked = True
        case.allocate_in_block = 4 - dropped

    def unblock(case, time):
        case.ai_blocked = False

    case.at(hold_from + 0.2, block)
    case.at(release + 0.2, unblock)
    periodic_checks(case, made[7:10])

    # Burst into the sample buffer until it overflows, slot 10 is lost
    burst_from = made[10]["start"] + 128 + 10
    case.op(burst_from - 20, OP_BURST, burst_from, made[11]["start"])

    def overflow(case, time):
        case.manager.slot_lost()
        case.apb_events |= 1 << mg.EVENT_OVERFLOW

    case.at(burst_from + 400, overflow)
    periodic_checks(case, made[11:12], offset=300)
    finish(case, end)
    return case


def stalls():
    built = [stalls_variant(dropped) for dropped in range(4)]
    base = built[0]
    common_script = [item for item in base.script if item[1] == 0]
    common_expect = [item for item in base.expect if item[1] >> 4 == 0]
    for other in built[1:]:
        if [item for item in other.script if item[1] == 0] != common_script:
            raise AssertionError("stalls: variants differ before the hold")
        if [item for item in other.expect if item[1] >> 4 == 0] != common_expect:
            raise AssertionError("stalls: expected outputs differ before the hold")
    order = 0
    script = []
    expect = []
    for case in built:
        for item in case.script:
            if item[1] != 0 or case is base:
                script.append(item)
        for item in case.expect:
            if item[1] >> 4 != 0 or case is base:
                expect.append(item)
    base.script = script
    base.expect = [(link, flags, data, first, last, number) for number, (link, flags, data, first, last, _) in
                   enumerate(sorted(expect, key=lambda item: (item[1] >> 4, item[5])))]
    return base


def races():
    total = 10 * 1024 + 64
    case = Case("races", 808, total, "+test=races")
    # Interrupts from header events are enabled here, so apb_irq is seen high and low
    enabled = (1 << mg.EVENT_HEADER_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_RELEASE)
    startup(case, bench_config(guard=2, timeout=1), enabled, guard=False)
    fields = case.staged
    preambles = {2: (4, 12), 4: (5, 60), 5: (6, 61), 6: (7, 62), 7: (8, 63)}
    made, end = case.layout(0, 4, fields, preambles)
    case.header(made[0]["start"] + 400, 7, 0x0777)

    # A stream of headers across the timeout release at the start of slot 3
    stream_user = {}

    def allocated(case, slot, resource, signature, delay, time):
        job = slot["job"]
        if slot["number"] == 2:
            job["optional"] = True
            stream_user["resource"] = resource
            first = made[2]["start"] + 2 * 512 - 40
            data = (resource << 16) | 0x0ACE
            case.op(first, OP_HEADER_STREAM, 0, data, 64 * 16)
            case.event(first + 0.25, "header", data)
            case.at(first + 64, lambda case, time: setattr(case.manager, "events",
                                                           case.manager.events | 1 << mg.EVENT_HEADER_DROPPED))
            return
        if job.get("start") is not None:
            case.transmit_dpcch(job, multipath(case))
        ernti = 0x1000 + resource
        number = slot["number"]
        if number + 1 < len(case.slots) and number != 7:
            case.header(case.slots[number + 1]["start"] + 880, resource, ernti)

    case.on_allocation = allocated
    case.write(made[3]["start"] + 300, "POOL", pool_word(2, 3))
    case.commit(made[3]["start"] + 300)
    fields_b = config_fields(case.apb)
    made_b, end = case.layout(made[3]["start"] + 1024, 6, fields_b, {n - 4: p for n, p in preambles.items() if n >= 4})
    made_b.insert(0, made[3])
    periodic_checks(case, made[1:3])
    case.read(made[3]["start"] + 400, "STATUS")
    case.read_range(made[3]["start"] + 400, "CNT_HEADER", 2, 1 + 64 * 16)
    case.check_events(made[3]["start"] + 420)

    # Mismatches in successive cycles, arrival order, and late or stray headers
    slot7 = made_b[4]["start"]
    case.header_pair(slot7 + 500, (1 << 16) | 0xBAD1, (2 << 16) | 0xBAD2)
    slot8 = made_b[5]["start"]
    case.header_pair(slot8 + 880, (4 << 16) | 0x0E0A, (4 << 16) | 0x0E0B)
    case.header(slot8 + 500, 20, 0x2020)
    case.header(slot8 + 600, 1, 0x1001)
    for slot in made_b[1:]:
        index = slot["start"] + 400
        case.check_status(index, ("STATUS", "CNT_RESULT", "CNT_LOST", "CNT_ALLOC", "LAST_DET"))
        case.check_mismatch(index)
        case.check_events(index, partial=True)

    finish(case, end)
    return case


def queue():
    case = Case("queue", 909, 11 * 1024 + 64, "+test=queue")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(guard=2, timeout=12, dpcch_slots=6), guarded)
    fields = case.staged
    delays = [5, 22, 37, 54, 71, 86, 103, 118, 60]
    preambles = {slot: (int(case.rng.integers(0, 16)), delay) for slot, delay in zip(range(2, 11), delays)}
    margins = {2: "tie", 3: "above", 4: "tie", 5: "tie", 6: "tie", 7: "above", 8: "tie", 9: "tie", 10: "below"}
    made, end = case.layout(0, 11, fields, preambles, margins=margins)
    follow_users(case, repeat=False, dpcch=False)
    periodic_checks(case, made[1:])
    finish(case, end)
    return case


def symbols():
    total = 8 * 1024 + 960
    case = Case("symbols", 1010, total, "+test=symbols")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(dpcch_chips=40, symbols=3, path_thresh=40, timeout=4, thresh=255), guarded)
    fields = case.staged
    made, end = case.layout(0, 8, fields, {2: (2, 7), 4: (13, 90), 6: (9, 119)})
    follow_users(case, repeat=False, dpcch=False)

    # Together with the workload's paths these sets put a path on every offset of both antennas
    path_sets = [[(-2, 1.0), (-8, 0.9), (-6, 0.8), (-4, 0.75)],
                 [(1, 1.0), (-7, 0.9), (-3, 0.8), (5, 0.75)],
                 [(2, 1.0), (-1, 0.9), (4, 0.8), (7, 0.75)]]
    follow = case.on_allocation
    sent = []

    def allocated(case, slot, resource, signature, delay, time):
        job = slot["job"]
        if job.get("start") is not None:
            case.transmit_dpcch(job, path_sets[len(sent) % len(path_sets)])
            sent.append(resource)
        follow(case, slot, resource, signature, delay, time)

    case.on_allocation = allocated
    periodic_checks(case, made[1:])
    finish(case, total - 64)
    return case


HANDOVER_CHIPS = 432
HANDOVER_DELAY = 70
HANDOVER_CYCLES = 27


def handover():
    total = 7 * 1024 + 64
    case = Case("handover", 1111, total, "+test=handover")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(dpcch_chips=HANDOVER_CHIPS, timeout=6), guarded)
    fields = case.staged
    made, end = case.layout(0, 7, fields, {2: (3, 20), 3: (10, HANDOVER_DELAY), 4: (6, 90)})
    follow_users(case, repeat=False)

    # The AI link is held over the allocations of slots 2 and 3, so the result of slot 4 waits in the
    # result register. The release is timed so that this allocation pushes its search job in the cycle
    # in which the job of slot 3 starts and leaves the queue. The cycle count was found on the current
    # RTL, and a later change of its latency only makes the two events miss each other.
    release = made[4]["start"] + 2 * HANDOVER_CHIPS + HANDOVER_DELAY - 8
    case.op(made[2]["start"] + 100, OP_READY, LINK_AI, READY_LOW)
    case.op(release, OP_READY_AT, LINK_AI, READY_HIGH, HANDOVER_CYCLES)
    case.ai_release = release

    def block(case, time):
        case.ai_blocked = True
        case.allocate_in_block = 3

    def unblock(case, time):
        case.ai_blocked = False

    case.at(made[2]["start"] + 100.2, block)
    case.at(release + 0.2, unblock)
    periodic_checks(case, made[1:])
    finish(case, end)
    return case


ROLLOVER_QUIET_SLOTS = 101
ROLLOVER_PERIOD = 448


def rollover():
    busy_slots = 28
    total = ROLLOVER_QUIET_SLOTS * 2 * ROLLOVER_PERIOD + busy_slots * 2 * BENCH_PERIOD + 64
    case = Case("rollover", 1212, total, "+test=rollover")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_OVERFLOW) | \
        (1 << mg.EVENT_SLOT_LOST)

    # Search off at the shortest period, to bring the slot sequence number near 128 quickly
    startup(case, bench_config(period=ROLLOVER_PERIOD, search_en=0), guarded)
    made_quiet, start = case.layout(0, ROLLOVER_QUIET_SLOTS, case.staged, {})
    periodic_checks(case, [made_quiet[1], made_quiet[50], made_quiet[-1]])
    switch_at = made_quiet[-1]["start"] + 600
    case.configure(switch_at, CTRL=1, TIMING=timing_word(BENCH_LOG_L, BENCH_PERIOD))
    case.commit(switch_at)

    # Resources 0 to 19 in successive slots, then resource 20 after an empty slot. Resource 20 is
    # then the only one held in the slots before its timeout, with no header or result to keep the
    # manager's clock running, and its release must still come at the third boundary
    preambles = random_preambles(case, range(20))
    preambles[21] = (7, 45)

    # The user allocated in slot 127 starts DPCCH in slot 128, where the sequence number carries into bit 7
    last = busy_slots - 2
    preambles[last] = (12, 90)

    # No user sends a header, so nothing restarts a timeout
    def allocated(case, slot, resource, signature, delay, time):
        if slot["number"] == 127:
            case.transmit_dpcch(slot["job"], multipath(case))

    case.on_allocation = allocated
    made_busy, end = case.layout(start, busy_slots, config_fields(case.apb), preambles)
    if made_busy[last]["number"] != 127:
        raise AssertionError("rollover: the last preamble is not in slot 127")
    periodic_checks(case, made_busy)
    finish(case, end)
    return case


# PROBES AT THE LIMITS

CLOCK_CORE = 1
CLOCK_IQ = 2
CLOCK_APB = 4


def test_reset(case, index, domain, cycles, avoid=0, seen=0, header=None, gap=0):
    """Reset of one domain with test_mode high, optionally with a header gap cycles after it."""
    flags = cycles | gap << 8 | (0 if header is None else 1 << 16)
    case.op(index, OP_TEST_RESET, domain | avoid << 4 | seen << 8, flags, header or 0)
    if domain == DOMAIN_CORE:
        case.event(index + 0.1, "core_reset")
    elif domain == DOMAIN_IQ:
        case.event(index + 0.1, "iq_reset")
    else:
        case.apb = dict(DEFAULTS)
        case.irq_en = 0
        case.staged = config_fields(DEFAULTS)
        case.event(index + 0.1, "apb_reset")
    if header is not None:
        case.event(index + 0.25, "header", header)


def apb_defaults_then_recommit(case, reset_at, start, config, guarded, long_slots=1):
    """After an APB reset: defaults read back, long slots at the defaults, then the set again in the last."""
    long_period = DEFAULTS["TIMING"] & 0xFFFF
    check_at = reset_at + 8
    for name in CONFIG_NAMES + ["IRQ_EN"]:
        case.op(check_at, OP_READ, ADDRESS[name], DEFAULTS.get(name, 0), 0xFFFFFFFF)
    case.check_status(check_at, ("STATUS", "CNT_HEADER", "CNT_RESULT", "CNT_LOST", "CNT_ALLOC", "LAST_DET"))
    case.check_events(reset_at + 100)
    for number in range(long_slots):
        long_slot = case.slot(start, config_fields(DEFAULTS), (3, 50))
        start += 2 * long_period
        if number + 1 < long_slots:
            case.check_status(long_slot["start"] + 2000)
            case.check_events(long_slot["start"] + 2000)
    recommit = long_slot["start"] + 1000
    case.write(recommit, "IRQ_EN", guarded)
    case.configure(recommit, **config)
    case.commit(recommit)
    case.check_status(long_slot["start"] + 2000)
    case.check_events(long_slot["start"] + 2000)
    return start


# A slot offset keeps the first slot after an iq reset clear of the reset itself
RESET_OFFSET = 53


def probe_reset_short():
    long_period = DEFAULTS["TIMING"] & 0xFFFF
    total = 10 * 1024 + 2 * long_period + 4 * RESET_OFFSET + 64
    case = Case("probe_reset_short", 1301, total, "+test=probe_reset_short")
    config = bench_config(guard=2, timeout=3, offset=RESET_OFFSET)
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, config, guarded)
    fields = case.staged
    users = follow_users(case, dpcch=False)

    # One iq_clk cycle of iq reset in the middle of an accumulation, with no DPCCH search running
    made_a, _ = case.layout(2 * RESET_OFFSET, 4, fields, {1: (9, 31), 3: (4, 77)})
    iq_at = made_a[3]["start"] + 600
    case.iq_reset(iq_at, 1)
    periodic_checks(case, made_a[1:3])

    # One core_clk cycle of core reset, with a header in the first cycle the port takes one
    made_b, start = case.layout(iq_at + 2 * RESET_OFFSET, 4, fields, {0: (12, 5), 1: (1, 120), 2: (7, 64), 3: (3, 90)})
    core_at = made_b[2]["start"] + 500
    case.at(core_at - 1, lambda case, time: case.core_reset(core_at, 1, (0 << 16) | users.get(0, 0x4321)))
    periodic_checks(case, made_b[:2])
    periodic_checks(case, made_b[3:4], AFTER_CORE_RESET)

    # One apb_clk cycle of APB reset
    apb_at = made_b[3]["start"] + 600
    case.apb_reset(apb_at, 1)
    start = apb_defaults_then_recommit(case, apb_at, start, config, guarded)
    made_c, end = case.layout(start, 2, fields, {0: (13, 3), 1: (0, 20)})
    periodic_checks(case, made_c)
    finish(case, end)
    return case


# Core cycles of a reset of all three domains with test_mode high, above three iq_clk periods (97.7 ns)
TEST_RESET_CYCLES = 13


def probe_bypass_core():
    long_period = DEFAULTS["TIMING"] & 0xFFFF
    total = 5 * 1024 + 2 * long_period + 4 * 1024 + 64
    case = Case("probe_bypass_core", 1302, total, "+test=probe_bypass_core")
    config = bench_config(guard=2, timeout=3)
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, config, guarded)
    fields = case.staged
    made_a, _ = case.layout(0, 5, fields, {2: (5, 40), 3: (11, 90), 4: (2, 17)})
    follow_users(case)
    periodic_checks(case, made_a[1:5])

    # Two core_clk cycles with test_mode high, between two apb_clk edges and over an iq_clk edge. The pulse
    # is too short and the other domains are not in reset with it, so nothing is checked until a reset of
    # all three domains has followed.
    pulse_at = made_a[4]["start"] + 500
    test_reset(case, pulse_at, DOMAIN_CORE, 2, avoid=CLOCK_APB, seen=CLOCK_IQ)

    # Reset of all three domains with test_mode high, then the set again
    reset_at = pulse_at + 20
    case.all_reset(reset_at, TEST_RESET_CYCLES)
    start = apb_defaults_then_recommit(case, reset_at, reset_at, config, guarded)
    made_b, end = case.layout(start, 4, fields, {1: (8, 66), 2: (14, 101), 3: (0, 3)})
    periodic_checks(case, made_b)
    finish(case, end)
    return case


def probe_bypass_iq_apb():
    long_period = DEFAULTS["TIMING"] & 0xFFFF
    total = 9 * 1024 + 2 * long_period + 4 * RESET_OFFSET + 64
    case = Case("probe_bypass_iq_apb", 1313, total, "+test=probe_bypass_iq_apb")
    config = bench_config(guard=2, timeout=2, offset=RESET_OFFSET)
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, config, guarded)
    fields = case.staged

    # Five apb_clk cycles (100 ns) with test_mode high. No resource is held then and no DPCCH search runs,
    # so the default set that follows changes nothing but the search.
    made_a, start = case.layout(2 * RESET_OFFSET, 4, fields, {1: (10, 90)})
    periodic_checks(case, made_a[1:4])
    apb_at = made_a[3]["start"] + 900
    test_reset(case, apb_at, DOMAIN_APB, 5)
    start = apb_defaults_then_recommit(case, apb_at, start, config, guarded)
    made_b, _ = case.layout(start, 2, fields, {0: (13, 3)})
    periodic_checks(case, made_b)

    # Three iq_clk cycles with test_mode high, once that user's DPCCH search has ended. The bench sends a
    # sample that must be dropped at edge 25 and the timebase's sample 0 at edge 26.
    iq_at = made_b[1]["start"] + 900
    test_reset(case, iq_at, DOMAIN_IQ, 3)
    made_c, end = case.layout(iq_at + 2 * RESET_OFFSET, 3, fields, {0: (2, 100), 1: (15, 0), 2: (6, 127)})
    periodic_checks(case, made_c)
    finish(case, end)
    return case


def probe_bypass_header():
    long_period = DEFAULTS["TIMING"] & 0xFFFF
    total = 4 * 1024 + 2 * long_period + 2 * 1024 + 64
    case = Case("probe_bypass_header", 1304, total, "+test=probe_bypass_header")
    config = bench_config(guard=2, timeout=3)
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, config, guarded)
    fields = case.staged
    made_a, _ = case.layout(0, 4, fields, {2: (4, 44)})
    periodic_checks(case, made_a[1:3])

    # Two core_clk cycles with test_mode high, seen by both other domains, and a header for a free
    # resource in the first cycle after the release. The other domains are not in reset with the core, so
    # the outcome is not checked.
    pulse_at = made_a[3]["start"] + 300
    test_reset(case, pulse_at, DOMAIN_CORE, 2, seen=CLOCK_IQ | CLOCK_APB, header=(31 << 16) | 0x0031, gap=0)

    # Reset of all three domains with test_mode high and a header for a free resource in the first cycle
    # after the core release, while APB is still in reset. CNT_HEADER is 1 and EVENTS[2] the only event.
    reset_at = pulse_at + 20
    case.all_reset(reset_at, TEST_RESET_CYCLES, header=(30 << 16) | 0x0030, gap=0)
    start = apb_defaults_then_recommit(case, reset_at, reset_at, config, guarded)
    made_b, end = case.layout(start, 2, fields, {1: (9, 58)})
    periodic_checks(case, made_b)
    finish(case, end)
    return case


POOL_SLOTS = 37


def probe_pool_full():
    case = Case("probe_pool_full", 1305, POOL_SLOTS * 1024 + 64, "+test=probe_pool_full")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)

    # Every resource is taken in slots 2 to 33 and held 33 boundaries, so slot 34 finds none free and the
    # release at the start of slot 35 is allocated again in that slot, with no guard time
    startup(case, bench_config(guard=0, timeout=33), guarded)
    fields = case.staged
    preambles = random_preambles(case, range(2, POOL_SLOTS))
    made, end = case.layout(0, POOL_SLOTS, fields, preambles)
    periodic_checks(case, [made[number] for number in (1, 2, 3, 17, 33, 34, 35, 36)])
    case.read(made[34]["start"] + 1000, "STATUS")
    case.read(made[34]["start"] + 1000, "CNT_ALLOC")
    case.read(made[35]["start"] + 1000, "LAST_DET")
    finish(case, end)
    return case


TIMEOUT_LONG = 255


def probe_timeout():
    quiet_period = 448
    quiet_slots = TIMEOUT_LONG + 1
    total = 7 * 1024 + quiet_slots * 2 * quiet_period + 64
    case = Case("probe_timeout", 1306, total, "+test=probe_timeout")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)

    # Timeout 0: released at the first boundary after the allocation
    startup(case, bench_config(guard=2, timeout=0), guarded)
    made_a, start = case.layout(0, 4, case.staged, {2: (3, 33)})
    periodic_checks(case, made_a[1:4])
    case.read(made_a[2]["start"] + 960, "STATUS")

    # Timeout 1, the same
    case.write(made_a[3]["start"] + 500, "POOL", pool_word(2, 1))
    case.commit(made_a[3]["start"] + 500)
    made_b, start = case.layout(start, 2, config_fields(case.apb), {0: (9, 70)})
    periodic_checks(case, made_b)
    case.read(made_b[0]["start"] + 960, "STATUS")

    # Timeout 255: one allocation, then the search off at the shortest period until the release
    case.write(made_b[1]["start"] + 500, "POOL", pool_word(2, TIMEOUT_LONG))
    case.commit(made_b[1]["start"] + 500)
    made_c, start = case.layout(start, 1, config_fields(case.apb), {0: (14, 101)})
    case.read(made_c[0]["start"] + 960, "STATUS")
    case.configure(made_c[0]["start"] + 1000, CTRL=0, TIMING=timing_word(0, quiet_period))
    case.commit(made_c[0]["start"] + 1000)
    made_d, end = case.layout(start, quiet_slots, config_fields(case.apb), {})
    case.stored = start
    allocated_in = made_c[0]["number"]
    for slot in made_d:
        if slot["number"] - allocated_in in (1, 100, TIMEOUT_LONG - 1, TIMEOUT_LONG):
            periodic_checks(case, [slot])
    finish(case, end)
    return case


def probe_timing_edge():
    total = 3 * 896 + 2 * 8576 + 64
    case = Case("probe_timing_edge", 1307, total, "+test=probe_timing_edge")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_OVERFLOW) | \
        (1 << mg.EVENT_SLOT_LOST)

    # P = L + 192 is taken at every coherent length and P = L + 191 is refused
    for log_l in range(5):
        shortest = (256 << log_l) + 192
        case.op(0, OP_WRITE, ADDRESS["TIMING"], timing_word(log_l, shortest - 1), 1)
        case.op(0, OP_WRITE, ADDRESS["TIMING"], timing_word(log_l, shortest), 0)
        case.op(0, OP_READ, ADDRESS["TIMING"], timing_word(log_l, shortest), 0xFFFFFFFF)
    for log_l in range(5, 8):
        case.op(0, OP_WRITE, ADDRESS["TIMING"], timing_word(log_l, 0xFFFF), 1)
    case.op(0, OP_READ, ADDRESS["TIMING"], timing_word(4, 4288), 0xFFFFFFFF)
    case.apb["TIMING"] = timing_word(4, 4288)

    # Back-to-back detections at both lengths, at the first and last delay
    startup(case, bench_config(period=448, log_l=0, timeout=6), guarded)
    follow_users(case, repeat=False, dpcch=False)
    made_a, start = case.layout(0, 3, case.staged, {1: (7, 127), 2: (12, 0)})
    periodic_checks(case, made_a[1:], offset=300)
    case.write(made_a[2]["start"] + 300, "TIMING", timing_word(4, 4288))
    case.commit(made_a[2]["start"] + 300)
    made_b, end = case.layout(start, 2, config_fields(case.apb), {0: (5, 127), 1: (10, 0)})
    for slot in made_b:
        case.read(slot["start"] + 8500, "ACC_UPDATES")
        case.read(slot["start"] + 8500, "ACC_CYCLES")
    periodic_checks(case, made_b, offset=300)
    finish(case, end)
    return case


def probe_offset_max():
    period = BENCH_PERIOD
    offset = period - 1
    total = 2 * 2 * offset + 7 * 1024 + 64
    case = Case("probe_offset_max", 1308, total, "+test=probe_offset_max")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    case.op(0, OP_WRITE, ADDRESS["TIMING"], timing_word(BENCH_LOG_L, period), 0)
    case.op(0, OP_WRITE, ADDRESS["SLOT_OFFSET"], period, 1)
    case.op(0, OP_READ, ADDRESS["SLOT_OFFSET"], 0, 0xFFFFFFFF)
    startup(case, bench_config(guard=2, timeout=3, offset=offset), guarded)
    fields = case.staged
    follow_users(case, repeat=False)

    # The first slot starts 2 (P - 1) samples after the first sample, here and after an iq reset that
    # comes once the last DPCCH search has ended
    made_a, _ = case.layout(2 * offset, 4, fields, {1: (8, 120), 2: (1, 7)})
    reset_at = made_a[3]["start"] + 900
    case.iq_reset(reset_at, 3)
    periodic_checks(case, made_a[:3])
    made_b, end = case.layout(reset_at + 2 * offset, 3, fields, {0: (11, 2), 1: (4, 126), 2: (9, 55)})
    periodic_checks(case, made_b)
    finish(case, end)
    return case


def probe_shrink_period():
    long_period = 1024
    short_period = 448
    total = 3 * 2 * long_period + 3 * 2 * short_period + 64
    case = Case("probe_shrink_period", 1309, total, "+test=probe_shrink_period")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_OVERFLOW) | \
        (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(period=long_period, timeout=4), guarded)
    follow_users(case, repeat=False, dpcch=False)
    made_a, start = case.layout(0, 3, case.staged, {1: (6, 20), 2: (13, 111)})
    periodic_checks(case, made_a[1:], offset=300)

    # The commit lands at position 1500 of slot 2, past the end of a slot at the new period
    commit_at = made_a[2]["start"] + 1500
    case.write(commit_at, "TIMING", timing_word(0, short_period))
    case.commit(commit_at)
    case.op(commit_at + 200, OP_READ, ADDRESS["STATUS"], 1, 1)
    made_b, end = case.layout(start, 3, config_fields(case.apb), {0: (2, 50), 1: (8, 127), 2: (0, 1)})
    periodic_checks(case, made_b, offset=300)
    finish(case, end)
    return case


COUNTER_FILL = 0xFFFF - 2

# The copies are refreshed every 16 apb_clk cycles, and the word crosses in a few more
COPY_WAIT = 32


def probe_counter_max():
    case = Case("probe_counter_max", 1310, 6 * 1024 + 64, "+test=probe_counter_max")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, bench_config(guard=2, timeout=3), guarded)
    made, end = case.layout(0, 6, case.staged, {})
    periodic_checks(case, made[1:2])

    # Headers for a free resource in every cycle, two short of saturation
    fill_at = made[2]["start"] + 100
    data = (17 << 16) | 0x0017
    case.op(fill_at, OP_HEADER_STREAM, 0, data, COUNTER_FILL)

    def filled(case, time):
        case.manager.counters["header"] += COUNTER_FILL
        case.manager.events |= 1 << mg.EVENT_HEADER_DROPPED

    case.at(fill_at + 0.25, filled)
    case.op(fill_at + 10, OP_WAIT, COPY_WAIT)
    case.check_status(fill_at + 10, ("CNT_HEADER",))
    case.check_events(fill_at + 10)

    # Two in successive cycles reach 0xFFFF, and a third stays there
    pair_at = fill_at + 40
    case.header_pair(pair_at, data, data)
    case.op(pair_at + 10, OP_WAIT, COPY_WAIT)
    case.check_status(pair_at + 10, ("CNT_HEADER",))
    case.check_events(pair_at + 10)
    case.header(pair_at + 20, 17, 0x0017)
    case.header(pair_at + 21, 17, 0x0018)
    case.op(pair_at + 30, OP_WAIT, COPY_WAIT)
    case.check_status(pair_at + 30, ("CNT_HEADER", "STATUS"))
    case.check_events(pair_at + 30)
    periodic_checks(case, made[3:6])
    finish(case, end)
    return case



def cut_dpcch(case, job, stop):
    """Takes the job's DPCCH out of the stream from sample stop on."""
    first = job["start"] + 8
    for extra, weight in job["dpcch"]:
        begin = first + extra
        late = begin + 2 * np.arange(len(job["chips"])) >= stop
        case.add(begin, np.where(late, job["chips"], 0), [-weight * gain for gain in job["gains"]])


def probe_iq_reset_search():
    slots_a, slots_b = 4, 4
    total = (slots_a + slots_b) * 1024 + 4 * RESET_OFFSET + 64
    case = Case("probe_iq_reset_search", 1311, total, "+test=probe_iq_reset_search")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, bench_config(guard=2, timeout=3, offset=RESET_OFFSET), guarded)
    fields = case.staged

    # The user of slot 2 is searched from position 224 of slot 3, and the iq reset comes 226 samples later
    made_a, _ = case.layout(2 * RESET_OFFSET, slots_a, fields, {2: (6, 40)})
    reset_at = made_a[3]["start"] + 450
    case.iq_reset(reset_at, 3)
    periodic_checks(case, made_a[1:3])

    # The stream after the reset is a new frame, so that user's DPCCH does not go on in it
    follow_users(case)
    transmit = case.on_allocation

    def allocated(case, slot, resource, signature, delay, time):
        transmit(case, slot, resource, signature, delay, time)
        job = slot["job"]
        if job.get("dpcch") is not None and job["start"] < reset_at < job["end"]:
            cut_dpcch(case, job, reset_at)

    case.on_allocation = allocated

    # Users after the reset are searched in their own slots
    made_b, end = case.layout(reset_at + 2 * RESET_OFFSET, slots_b, fields, {1: (11, 70), 2: (3, 15)})
    periodic_checks(case, made_b)
    finish(case, end)
    return case


def probe_iq_reset_queued():
    slots_a, slots_b = 6, 8
    total = (slots_a + slots_b) * 1024 + 4 * RESET_OFFSET + 64
    case = Case("probe_iq_reset_queued", 1317, total, "+test=probe_iq_reset_queued")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, bench_config(guard=2, timeout=3, dpcch_slots=2, offset=RESET_OFFSET), guarded)
    fields = case.staged

    # The user of slot 4 is queued for slot 6, and the iq reset comes in slot 5. Slot 6 of the old
    # timebase never comes, and the new one counts its slots from 0 again.
    made_a, _ = case.layout(2 * RESET_OFFSET, slots_a, fields, {4: (9, 52)})
    reset_at = made_a[5]["start"] + 600
    case.iq_reset(reset_at, 3)
    periodic_checks(case, made_a[1:5])

    def allocated(case, slot, resource, signature, delay, time):
        job = slot["job"]
        if job.get("start") is not None and slot["start"] > reset_at:
            case.transmit_dpcch(job, multipath(case), interference=False)

    case.on_allocation = allocated

    # Users of new slots 1 to 4 are searched in new slots 3 to 6, and each takes a place in the queue of four
    made_b, end = case.layout(reset_at + 2 * RESET_OFFSET, slots_b, fields,
                              {1: (2, 88), 2: (14, 9), 3: (5, 61), 4: (10, 117)})
    periodic_checks(case, made_b)
    finish(case, end)
    return case


def probe_iq_reset_readout():
    slots_a, slots_b = 3, 5
    case = Case("probe_iq_reset_readout", 1320, (slots_a - 1 + slots_b) * 1024 + 720 + 64, "+test=probe_iq_reset_readout")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, bench_config(guard=2, timeout=3), guarded)
    fields = case.staged

    # The iq reset comes 80 samples into the readout of slot 2, which holds a detection. With SLOT_OFFSET 0
    # the first sample after the reset is a mark, so the new timebase is aligned before that result arrives.
    # The slot is not lost, and its user gets an indication and a resource, but no path list.
    made_a, _ = case.layout(0, slots_a, fields, {2: (13, 6)})
    reset_at = made_a[2]["start"] + 720
    case.iq_reset(reset_at, 3)
    periodic_checks(case, made_a[1:])

    def allocated(case, slot, resource, signature, delay, time):
        job = slot["job"]
        if job.get("start") is not None and slot["start"] > reset_at:
            case.transmit_dpcch(job, multipath(case), interference=False)

    case.on_allocation = allocated

    # Users of new slots 1 and 2 are searched in new slots 2 and 3
    made_b, end = case.layout(reset_at, slots_b, fields, {1: (4, 37), 2: (9, 101)})
    periodic_checks(case, made_b)
    finish(case, end)
    return case


def probe_iq_reset_held_result():
    slots_a, slots_b = 6, 7
    case = Case("probe_iq_reset_held_result", 1326, (slots_a - 1 + slots_b) * 1024 + 150 + 64,
                "+test=probe_iq_reset_held_result")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)

    # The model allocates a held result at its result time and the manager at the release, so no resource
    # times out within the case, and registers are not read while the link is held.
    startup(case, bench_config(guard=2, timeout=20), guarded)
    fields = case.staged

    # The AI link is held from slot 2 on. The requests of slots 2 and 3 fill the link, so the result of
    # slot 4 waits in the result register across the iq reset in the accumulation of slot 5.
    made_a, _ = case.layout(0, slots_a, fields, {2: (3, 45), 3: (11, 90), 4: (6, 20)})
    hold_from = made_a[2]["start"] + 100
    reset_at = made_a[5]["start"] + 150
    case.iq_reset(reset_at, 3)
    periodic_checks(case, made_a[1:3])

    def allocated(case, slot, resource, signature, delay, time):
        job = slot["job"]
        if job.get("start") is not None and (job["end"] < reset_at or slot["start"] > reset_at):
            case.transmit_dpcch(job, multipath(case), interference=False)

    case.on_allocation = allocated

    # The link is released after the first readout of the new timebase has started. The held result is
    # then allocated, and its user gets an indication and a resource, but no path list. Users of new
    # slots 1 and 2 are searched in new slots 2 and 3.
    made_b, end = case.layout(reset_at, slots_b, fields, {1: (4, 37), 2: (9, 101)})
    release = made_b[0]["start"] + 700
    case.op(hold_from, OP_READY, LINK_AI, READY_LOW)
    case.op(release, OP_READY, LINK_AI, READY_HIGH)
    case.ai_release = release

    def block(case, time):
        case.ai_blocked = True
        case.allocate_in_block = 3

    def unblock(case, time):
        case.ai_blocked = False

    case.at(hold_from + 0.2, block)
    case.at(release + 0.2, unblock)
    periodic_checks(case, made_b[1:])
    finish(case, end)
    return case


# Preamble delay of each swept user, the lag of its reset and whether the pair's last sample is sent
# ahead. Delay 20 ends the search on the second sample of a chip pair and delay 21 on the first. The iq
# domain's reset acts at an iq_clk edge, so the flush follows the last sample's broadcast by 2 or 3 cycles
# modulo 4, and around the limit of three cycles only 2 and 3 can be reached. A sample sent ahead still
# pops at its usual cycle, so a lag of 8 to 11 from its early take puts the flush 2 and 3 cycles after
# the broadcast, and a lag of 4 to 7 puts it ahead of the pair's pops. Sent on time with a lag of 0, the
# flush falls 6 and 7 cycles after the broadcast.
LAST_CHIP_SWEEP = [(20, 8, True), (20, 11, True), (20, 5, True), (20, 0, False),
                   (21, 8, True), (21, 11, True), (21, 5, True), (21, 0, False)]
LAST_CHIP_LATER_DELAY = 2


def probe_iq_reset_last_chip():
    period = 2 * BENCH_PERIOD
    total = (3 * len(LAST_CHIP_SWEEP) + 3) * period + 64
    case = Case("probe_iq_reset_last_chip", 1323, total, "+test=probe_iq_reset_last_chip")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, bench_config(guard=2, timeout=3, dpcch_chips=4), guarded)
    fields = case.staged
    resets = []

    # Every user sends DPCCH, and the stream after a reset is a new frame without it
    def allocated(case, slot, resource, signature, delay, time):
        job = slot["job"]
        if job.get("start") is None:
            return
        case.transmit_dpcch(job, multipath(case), interference=False)
        for reset_at in resets:
            if job["start"] < reset_at < job["start"] + 2 * len(job["chips"]) + 16:
                cut_dpcch(case, job, reset_at)

    case.on_allocation = allocated

    # The user of slot 1 is searched from position delay of slot 2, and the reset keeps the chip pair
    # that holds its last sample. The user of new slot 0 is then searched from position 2 of new slot 1,
    # about 30 cycles after its job opens the searcher's gate.
    start = 0
    for number, (delay, lag, early) in enumerate(LAST_CHIP_SWEEP):
        preambles = {1: (number % 16, delay)}
        if number:
            preambles[0] = ((number + 7) % 16, LAST_CHIP_LATER_DELAY)
        made, _ = case.layout(start, 3, fields, preambles)
        last = made[2]["start"] + delay + 512 + 13
        pair_end = last + (delay & 1)
        resets.append(pair_end + 1)
        case.iq_reset(pair_end + 1, 3, lag, early)
        periodic_checks(case, made)
        start = pair_end + 1

    made, end = case.layout(start, 3, fields, {0: (5, LAST_CHIP_LATER_DELAY)})
    periodic_checks(case, made)
    finish(case, end)
    return case


# Offset in the slot, length in iq_clk cycles and lag of each swept iq reset. A result loads nine core
# cycles after the iq_clk edge that takes sample 900 of its slot. At offset 901 a lag of 5 puts the first
# cycle with smp_aligned low on the load, and each lag step moves it by one cycle. At offset 892 a reset
# of three cycles realigns the stream in the cycle of the load, and each cycle more moves that 4 cycles later.
RESULT_FLUSH_SWEEP = [(901, 3, 3), (901, 3, 4), (901, 3, 5), (901, 3, 6), (901, 3, 7), (901, 3, 8),
                      (892, 2, 0), (892, 3, 0), (892, 4, 0)]


def probe_iq_reset_result_flush():
    period = 2 * BENCH_PERIOD
    total = (3 * len(RESULT_FLUSH_SWEEP) + 3) * period + 64
    case = Case("probe_iq_reset_result_flush", 1372, total, "+test=probe_iq_reset_result_flush")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, bench_config(guard=2, timeout=3), guarded)
    fields = case.staged
    searched = set()

    def allocated(case, slot, resource, signature, delay, time):
        job = slot["job"]
        if slot["number"] in searched and job.get("start") is not None:
            case.transmit_dpcch(job, multipath(case), interference=False)

    case.on_allocation = allocated

    # In each step the users of the first two slots fill the held AI link, and the detection of the third
    # loads its result at the reset. That result waits until the first readout of the new timebase has
    # started, and it gets an indication and a resource but no path list.
    made, start = case.layout(0, 1, fields, {})
    periodic_checks(case, made)
    holds = []
    for number, (offset, cycles, lag) in enumerate(RESULT_FLUSH_SWEEP):
        preambles = {slot: ((5 * number + 3 * slot) % 16, (41 * number + 29 * slot + 7) % 128) for slot in range(3)}
        made, _ = case.layout(start, 3, fields, preambles)
        searched.update(slot["number"] for slot in made[:2])
        reset_at = made[2]["start"] + offset
        case.iq_reset(reset_at, cycles, lag)
        hold_from = made[0]["start"] + 800
        release = reset_at + 700
        hold_link(case, LINK_AI, hold_from, release)
        holds.append((hold_from, release))

        # The model allocates the held result when the link takes it, and it does not know that the result
        # came from the old timebase, so the slot is marked stale here.
        made[2]["defer"] = release + 0.3
        made[2]["stale"] = True
        periodic_checks(case, made)
        start = reset_at

    made, end = case.layout(start, 2, fields, {0: (5, 33), 1: (12, 90)})
    searched.add(made[0]["number"])
    periodic_checks(case, made)
    finish(case, end)
    for hold_from, release in holds:
        widen_held(case, LINK_AI, hold_from, release, AI_SLACK)
    return case


def probe_ai_hold_current():
    case = Case("probe_ai_hold_current", 1362, 9 * 1024 + 64, "+test=probe_ai_hold_current")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(guard=2, timeout=20, dpcch_slots=2), guarded)
    fields = case.staged
    made, end = case.layout(0, 9, fields, {2: (3, 45), 3: (11, 90), 4: (6, 20), 5: (14, 117), 6: (1, 3)})

    def allocated(case, slot, resource, signature, delay, time):
        if slot["job"].get("start") is not None:
            case.transmit_dpcch(slot["job"], multipath(case), interference=False)

    case.on_allocation = allocated

    # The requests of slots 2 and 3 fill the AI link, so the result of slot 4 waits in the result register
    # over the readout start of slot 5. It is taken before its job's start in slot 6.
    hold_from = made[2]["start"] + 100
    release = made[5]["start"] + 700
    hold_link(case, LINK_AI, hold_from, release)
    made[4]["defer"] = release + 0.3
    periodic_checks(case, made[1:])
    finish(case, end)
    widen_held(case, LINK_AI, hold_from, release, AI_SLACK)
    return case


def probe_iq_reset_held_counters():
    slots_a, slots_b = 6, 6
    case = Case("probe_iq_reset_held_counters", 1366, (slots_a - 1 + slots_b) * 1024 + 150 + 64,
                "+test=probe_iq_reset_held_counters")
    guarded = 1 << mg.EVENT_MISMATCH
    startup(case, bench_config(guard=2, timeout=20), guarded)
    fields = case.staged

    def allocated(case, slot, resource, signature, delay, time):
        job = slot["job"]
        if job.get("start") is not None and not job.get("killed"):
            case.transmit_dpcch(job, multipath(case), interference=False)

    case.on_allocation = allocated

    # Slots 2 and 3 fill the held AI link, and the result of slot 4 waits across the iq reset in slot 5.
    # The detection of new slot 0 then finds the register occupied.
    made_a, _ = case.layout(0, slots_a, fields, {2: (3, 45), 3: (11, 90), 4: (6, 20)})
    hold_from = made_a[2]["start"] + 100
    reset_at = made_a[5]["start"] + 150
    case.iq_reset(reset_at, 3)
    made_b, end = case.layout(reset_at, slots_b, fields, {0: (8, 70), 2: (9, 101), 3: (4, 37)})
    release = made_b[1]["start"] + 300
    hold_link(case, LINK_AI, hold_from, release)
    case.ai_release = release

    # The model allocates the held result when the link takes it. It does not know that the result came
    # from the old timebase, so the slot is marked stale here and its job is dropped.
    made_a[4]["defer"] = release + 0.3
    made_a[4]["stale"] = True

    def block(case, time):
        case.ai_blocked = True
        case.allocate_in_block = 2

    def unblock(case, time):
        case.ai_blocked = False

    case.at(hold_from + 0.2, block)
    case.at(release + 0.2, unblock)

    # Registers are also read after the dropped detection, while the old result is still held
    periodic_checks(case, made_a[1:] + made_b)
    case.check_status(made_b[1]["start"] - 30)
    case.check_events(made_b[1]["start"] - 30)
    finish(case, end)
    widen_held(case, LINK_AI, hold_from, release, AI_SLACK)
    return case


def probe_timeout_commit():
    case = Case("probe_timeout_commit", 1314, 14 * 1024 + 64, "+test=probe_timeout_commit")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(guard=2, timeout=6), guarded)

    # Timeout 6 to 3: the user of slot 2 counts 3 at the boundary of slot 5, where the new set starts
    made_a, start = case.layout(0, 5, case.staged, {2: (7, 30)})
    case.write(made_a[4]["start"] + 300, "POOL", pool_word(2, 3))
    case.commit(made_a[4]["start"] + 300)

    # Timeout 3 to 6: the user of slot 7 counts 3 at the boundary of slot 10, where the next set starts
    made_b, start = case.layout(start, 5, config_fields(case.apb), {2: (12, 85)})
    case.write(made_b[4]["start"] + 300, "POOL", pool_word(2, 6))
    case.commit(made_b[4]["start"] + 300)
    made_c, end = case.layout(start, 4, config_fields(case.apb), {})
    periodic_checks(case, made_a[1:] + made_b + made_c)
    finish(case, end)
    return case


def hold_link(case, link, start, release):
    case.op(start, OP_READY, link, READY_LOW)
    case.op(release, OP_READY, link, READY_HIGH)


def held_entries(case, link, start, end):
    return [entry for entry in case.expect if entry[0] == link and start <= entry[3] < end]


def widen_held(case, link, start, release, slack):
    """Outputs due inside a hold come by release + slack."""
    for entry in held_entries(case, link, start, release):
        index = case.expect.index(entry)
        case.expect[index] = entry[:4] + (max(entry[4], release + slack),) + entry[5:]


# Path entries that the path link takes while its ready is low
PATH_LINK_ENTRIES = 2


def passed_in_hold(case, hold_from, release):
    """Jobs that come due while a held path list keeps the searcher busy are dropped with no list."""
    room = PATH_LINK_ENTRIES
    holding = False
    for job in sorted((job for job in case.jobs if job.get("expected")), key=lambda job: job["start"]):
        if job["end"] < hold_from or job["start"] >= release:
            continue
        if holding:
            for entry in job.pop("expected"):
                case.expect.remove(entry)
            continue
        if job["end"] < release:
            holding = len(job["expected"]) > room
            room -= len(job["expected"])


def lost_in_reset(case, link, start, reset_at):
    """Outputs held in a link at a core reset are lost, so they may no longer come after it."""
    for entry in held_entries(case, link, start, reset_at):
        index = case.expect.index(entry)
        case.expect[index] = (entry[0], entry[1] | 1, entry[2], entry[3], reset_at, entry[5])


def probe_core_reset_links():
    case = Case("probe_core_reset_links", 1331, 10 * 1024 + 64, "+test=probe_core_reset_links")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, bench_config(guard=2, timeout=20), guarded)
    fields = case.staged
    users = follow_users(case)
    made, end = case.layout(0, 10, fields, {2: (6, 41), 4: (10, 88), 6: (1, 17), 7: (13, 70), 8: (8, 102)})

    # Each link holds a request at the reset: the path list of slot 2's user, its grant and the AI of slot 4
    reset_at = made[4]["start"] + 950
    release = reset_at + 60
    holds = {LINK_PATH: made[3]["start"], LINK_GRANT: made[3]["start"], LINK_AI: made[4]["start"]}
    for link, start in holds.items():
        hold_link(case, link, start, release)
    case.at(reset_at - 1, lambda case, time: case.core_reset(reset_at, 120, users.get(0, 0x4321)))
    periodic_checks(case, made[1:4])
    periodic_checks(case, made[5:], AFTER_CORE_RESET)
    finish(case, end)
    for link, start in holds.items():
        lost_in_reset(case, link, start, reset_at)
    return case


def probe_apb_reset_links():
    long_period = DEFAULTS["TIMING"] & 0xFFFF
    case = Case("probe_apb_reset_links", 1343, 8 * 1024 + 4 * long_period + 64, "+test=probe_apb_reset_links")
    config = bench_config(guard=2, timeout=20)
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, config, guarded)
    fields = case.staged
    follow_users(case, repeat=False)
    made, start = case.layout(0, 5, fields, {2: (6, 41), 4: (10, 88)})

    # The user of slot 4 is searched in the long slot, where the defaults are active, so its handset sends
    # on its own code and the searcher looks with the default code, symbols and path threshold.
    def allocated(case, slot, resource, signature, delay, time):
        case.users_allocated(case, slot, resource, signature, delay, time)
        if slot["number"] == 4:
            defaults = config_fields(DEFAULTS)
            slot["job"]["fields"].update({name: defaults[name] for name in ("ul_code", "symbols", "path_thresh")})

    case.users_allocated = case.on_allocation
    case.on_allocation = allocated

    # The APB reset comes while every link holds a request. Its first transfer is a COMMIT, which is taken
    # and shows as pending until the defaults are applied at the next boundary and it is applied at the one
    # after that, so the defaults are committed again and a second long slot follows.
    reset_at = made[4]["start"] + 950
    release = made[4]["start"] + 1010
    holds = {LINK_PATH: made[3]["start"], LINK_GRANT: made[3]["start"], LINK_AI: made[4]["start"]}
    for link, hold_from in holds.items():
        hold_link(case, link, hold_from, release)
    case.op(reset_at, OP_RESET, DOMAIN_APB, 5, 0b101)
    case.apb = dict(DEFAULTS)
    case.irq_en = 0
    case.staged = config_fields(DEFAULTS)
    case.event(reset_at + 0.1, "apb_reset")
    case.event(reset_at + 0.2, "commit_request", False)
    periodic_checks(case, made[1:4])

    # COMMIT sent at the first boundary
    def sent_after_defaults(case, time):
        case.commit_pending = time

    case.at(start + 0.4, sent_after_defaults)
    case.read(start + 500, "STATUS")
    start = apb_defaults_then_recommit(case, reset_at, start, config, guarded, long_slots=2)
    more, end = case.layout(start, 3, fields, {0: (13, 3), 1: (0, 20)})
    periodic_checks(case, more)
    finish(case, end)
    widen_held(case, LINK_AI, holds[LINK_AI], release, AI_SLACK)
    widen_held(case, LINK_GRANT, holds[LINK_GRANT], release, GRANT_SLACK)
    widen_held(case, LINK_PATH, holds[LINK_PATH], release, PATH_SLACK)
    return case


def queue_full_traffic(case):
    """A user in every slot from 2 on, searched five slots later, so the queue of four fills."""
    startup(case, bench_config(guard=2, timeout=100, dpcch_slots=5),
            (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST))
    fields = case.staged
    follow_users(case)
    preambles = {number: ((3 * number) % 16, (29 * number) % 128) for number in range(2, 12)}
    return case.layout(0, 12, fields, preambles)


def probe_ai_hold_queue_full():
    case = Case("probe_ai_hold_queue_full", 1333, 12 * 1024 + 64, "+test=probe_ai_hold_queue_full")
    made, end = queue_full_traffic(case)

    # The requests of slots 4 and 5 fill the AI link. The result of slot 6 finds the queue full, so it is
    # counted at once although the link is full, and the result of slot 7 comes after the release.
    hold_from = made[4]["start"]
    release = made[7]["start"] + 860
    hold_link(case, LINK_AI, hold_from, release)
    case.ai_release = release

    def block(case, time):
        case.ai_blocked = True
        case.allocate_in_block = 3

    def unblock(case, time):
        case.ai_blocked = False

    case.at(hold_from + 0.2, block)
    case.at(release + 0.2, unblock)
    periodic_checks(case, made[1:4] + made[8:])
    finish(case, end)
    return case


def probe_grant_hold_queue_full():
    case = Case("probe_grant_hold_queue_full", 1334, 12 * 1024 + 64, "+test=probe_grant_hold_queue_full")
    made, end = queue_full_traffic(case)

    # The first headers of the users of slots 3, 4 and 5 come while the grant link is held
    hold_from = made[4]["start"]
    release = made[7]["start"] + 500
    hold_link(case, LINK_GRANT, hold_from, release)
    periodic_checks(case, made[1:])
    finish(case, end)
    widen_held(case, LINK_GRANT, hold_from, release, GRANT_SLACK)
    return case


def probe_path_hold_queue_full():
    case = Case("probe_path_hold_queue_full", 1335, 12 * 1024 + 64, "+test=probe_path_hold_queue_full")
    made, end = queue_full_traffic(case)

    # The list of the user of slot 2 waits for the path link, so the jobs of the users of slots 3 and 4 pass
    # their start and get no list
    hold_from = made[7]["start"]
    release = made[9]["start"] + 900
    hold_link(case, LINK_PATH, hold_from, release)
    periodic_checks(case, made[1:])
    finish(case, end)
    passed_in_hold(case, hold_from, release)
    widen_held(case, LINK_PATH, hold_from, release, PATH_SLACK)
    return case


def probe_header_pair_mismatch():
    case = Case("probe_header_pair_mismatch", 1357, 12 * 1024 + 64, "+test=probe_header_pair_mismatch")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(guard=2, timeout=4), guarded)
    fields = case.staged
    made, end = case.layout(0, 12, fields, {2: (5, 14), 3: (9, 63), 4: (12, 111)})
    users = {}

    def allocated(case, slot, resource, signature, delay, time):
        if slot["job"].get("start") is not None:
            case.transmit_dpcch(slot["job"], multipath(case))
        users[slot["number"]] = resource

    case.on_allocation = allocated

    def pair(index, number, first, second):
        case.at(index - 1, lambda case, time: case.header_pair(
            index, (users[number] << 16) | first, (users[number] << 16) | second))

    def single(index, number, ernti):
        case.at(index - 1, lambda case, time: case.header(index, users[number], ernti))

    # The first header of a user with a second, other E-RNTI in the next cycle
    pair(made[3]["start"] + 500, 2, 0x1E01, 0x1E02)

    # A mismatch, then the recorded E-RNTI in the next cycle, which restarts the timeout
    single(made[4]["start"] + 880, 3, 0x2E03)
    pair(made[5]["start"] + 300, 3, 0x2E04, 0x2E03)

    # The recorded E-RNTI, then a mismatch in the next cycle
    single(made[5]["start"] + 880, 4, 0x3E05)
    pair(made[6]["start"] + 300, 4, 0x3E05, 0x3E06)
    periodic_checks(case, made[1:])
    finish(case, end)
    return case


def probe_header_not_held():
    case = Case("probe_header_not_held", 1338, 9 * 1024 + 64, "+test=probe_header_not_held")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(guard=2, timeout=2), guarded)
    fields = case.staged
    made, end = case.layout(0, 9, fields, {2: (7, 52)})
    users = {}

    def allocated(case, slot, resource, signature, delay, time):
        if slot["job"].get("start") is not None:
            case.transmit_dpcch(slot["job"], multipath(case))
        users[slot["number"]] = resource

    case.on_allocation = allocated

    # No resource held, and every resource still in guard after the reset
    case.header(made[1]["start"] + 300, 5, 0x0505)

    # A free resource out of guard, then the user's first header, then a free one right before the user's
    case.header(made[2]["start"] + 300, 31, 0x3131)
    case.at(made[3]["start"] + 299, lambda case, time: case.header(made[3]["start"] + 300, users[2], 0x0C0D))
    case.at(made[3]["start"] + 499, lambda case, time: case.header_pair(
        made[3]["start"] + 500, (9 << 16) | 0x0909, (users[2] << 16) | 0x0C0D))

    # After the release at the start of slot 5: the user's resource in guard, alone and twice in a row
    case.at(made[5]["start"] + 19, lambda case, time: case.header(made[5]["start"] + 20, users[2], 0x0C0D))
    case.at(made[5]["start"] + 499, lambda case, time: case.header_pair(
        made[5]["start"] + 500, (users[2] << 16) | 0x0C0D, (users[2] << 16) | 0x0C0E))
    case.header(made[6]["start"] + 300, 30, 0x3030)
    periodic_checks(case, made[1:])
    finish(case, end)
    return case


# Core cycles from the acceptance of a first header to the slot mark that releases its resource, and the
# delay that places it there when the header is sent HEADER_LEAD samples before the slot's first sample
RELEASE_SWEEP = [6, 5, 4, 3, 2, 1, 0]
HEADER_LEAD = 4
HEADER_MARK_DELAY = 88


def probe_header_at_release():
    slots = len(RELEASE_SWEEP) + 5
    case = Case("probe_header_at_release", 1339, slots * 1024 + 64, "+test=probe_header_at_release")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(guard=2, timeout=2), guarded)
    fields = case.staged
    preambles = {number + 2: ((5 * number + 1) % 16, (37 * number + 9) % 128) for number in range(len(RELEASE_SWEEP))}
    made, end = case.layout(0, slots, fields, preambles)

    # The user of slot k times out at the boundary of slot k + 2. Its first header is accepted the given
    # number of cycles ahead of that boundary's mark, so every header but the last arrives before the release.
    def allocated(case, slot, resource, signature, delay, time):
        ahead = RELEASE_SWEEP[slot["number"] - 2]
        boundary = made[slot["number"] + 2]["start"]
        index = boundary - HEADER_LEAD
        data = (resource << 16) | (0x4000 + slot["number"])
        late = HEADER_MARK_DELAY - ahead
        case.op(index, OP_HEADER, 0, data, late << 8 | (1 if ahead == 0 else 0))
        case.event(boundary + 0.6 if ahead == 0 else index + 0.25, "header", data)

    case.on_allocation = allocated
    periodic_checks(case, made[1:])
    finish(case, end)
    return case


def queue_header(case, index, data, ready=0, delay=0):
    """Header sent by the bench's own queue, so that it may wait at the port without stopping the script."""
    case.op(index, OP_HEADER_QUEUE, 0, data, ready | delay << 8)


def probe_grant_wait_first():
    case = Case("probe_grant_wait_first", 1361, 14 * 1024 + 64, "+test=probe_grant_wait_first")
    startup(case, bench_config(guard=2, timeout=100, dpcch_slots=5),
            (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_SLOT_LOST))
    fields = case.staged
    preambles = {number: ((7 * number + 2) % 16, (41 * number + 5) % 128) for number in range(2, 13)}
    made, end = case.layout(0, 14, fields, preambles)
    users = {}

    # The grant link is held from slot 3 to slot 9. The first headers of the users of slots 2 to 7 are
    # taken at once. Their grants fill the link's two registers and queue in the block behind them, and
    # leave in the order of their headers after the release. The grant of the user of slot 5 waits over
    # three slot marks.
    hold_from = made[3]["start"]
    release = made[9]["start"] + 600
    hold_link(case, LINK_GRANT, hold_from, release)

    def allocated(case, slot, resource, signature, delay, time):
        number = slot["number"]
        job = slot["job"]
        if job.get("start") is not None and job["target"] < len(made) - 1:
            case.transmit_dpcch(job, multipath(case))
        ernti = 0x5000 + 0x111 * number
        users[number] = (resource, ernti)
        index = made[number + 1]["start"] + 880
        data = (resource << 16) | ernti
        sends = []
        if number + 1 < len(made) - 1:
            sends.append((index, data))
        if number == 5:
            # While its grant waits: the same E-RNTI again, another E-RNTI, a restart of the user of slot 2
            # and a header for a free resource. Each is taken at once, so the mismatch and the dropped header
            # show in the registers before the release.
            behind = made[number + 2]["start"] + 300
            sends.extend([(behind, data), (behind + 10, (resource << 16) | (ernti ^ 0x00F0)),
                          (behind + 20, (users[2][0] << 16) | users[2][1]), (behind + 30, (30 << 16) | 0x3030)])

        # Headers for active resources while grants wait: a restart of the user of slot 2 and a mismatch
        # of the user of slot 3, whose grant waits in the link
        if number == 4:
            start = made[6]["start"]
            for offset, user, change in ((300, 2, 0), (400, 3, 0x0F00)):
                resource_a, ernti_a = users[user]
                sends.append((start + offset, (resource_a << 16) | (ernti_a ^ change)))
        for send, header in sends:
            queue_header(case, send, header, HEADER_AT_ONCE)
            case.event(send + 0.25, "header", header)

    case.on_allocation = allocated
    periodic_checks(case, made[1:])
    finish(case, end)
    widen_held(case, LINK_GRANT, hold_from, release, GRANT_SLACK)
    return case


# Core cycles from the take of a header to the slot mark, from five before it to two after it
MISMATCH_SWEEP = [5, 4, 3, 2, 1, 0, -1, -2]


def sweep_header(case, boundary, data, ahead):
    """Header taken ahead core cycles before the mark of the slot that starts at boundary."""
    index = boundary - HEADER_LEAD
    queue_header(case, index, data, HEADER_AT_ONCE if ahead <= 0 else 0, HEADER_MARK_DELAY - ahead)
    case.event(boundary + 0.6 if ahead <= 0 else index + 0.25, "header", data)


def probe_header_mismatch_release():
    slots = 2 * len(MISMATCH_SWEEP) + 5
    case = Case("probe_header_mismatch_release", 1362, slots * 1024 + 64, "+test=probe_header_mismatch_release")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(guard=2, timeout=2), guarded)
    fields = case.staged
    preambles = {number: ((3 * number + 5) % 16, (53 * number + 17) % 128) for number in range(2, slots - 3)}
    made, end = case.layout(0, slots, fields, preambles)

    # The user of slot 2i + 2 sends its first header in the next slot and a header with another E-RNTI
    # near the mark of slot 2i + 5, where it times out together with the user of slot 2i + 3, which
    # sends no header.
    def allocated(case, slot, resource, signature, delay, time):
        number = slot["number"]
        if slot["job"].get("start") is not None:
            case.transmit_dpcch(slot["job"], multipath(case))
        if number % 2:
            return
        ahead = MISMATCH_SWEEP[(number - 2) // 2]
        ernti = 0x6000 + number
        queue_header(case, made[number + 1]["start"] + 300, (resource << 16) | ernti)
        case.event(made[number + 1]["start"] + 300.25, "header", (resource << 16) | ernti)
        sweep_header(case, made[number + 3]["start"], (resource << 16) | (ernti ^ 0x0A00), ahead)

    case.on_allocation = allocated
    periodic_checks(case, made[1:])
    finish(case, end)
    return case


def probe_header_restart_at_mark():
    case = Case("probe_header_restart_at_mark", 1363, 18 * 1024 + 64, "+test=probe_header_restart_at_mark")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(guard=2, timeout=2), guarded)

    # POOL timeout 2, then 1 from the mark of slot 7, 3 from slot 9 and 2 from slot 14
    preambles = {2: (6, 21), 5: (11, 74), 7: (2, 99), 8: (13, 8), 10: (9, 120)}
    made = []
    start = 0
    for count, timeout in ((7, 1), (2, 3), (5, 2), (4, None)):
        first = len(made)
        part, start = case.layout(start, count, config_fields(case.apb),
                                  {number - first: preambles[number] for number in preambles
                                   if first <= number < first + count})
        made += part
        if timeout is not None:
            case.write(made[-1]["start"] + 300, "POOL", pool_word(2, timeout))
            case.commit(made[-1]["start"] + 300)
    users = {}

    def allocated(case, slot, resource, signature, delay, time):
        users[slot["number"]] = (resource << 16) | (0x7000 + slot["number"])

    case.on_allocation = allocated

    def later(index, number, ahead=None, ready=0):
        def send(case, time):
            if ahead is None:
                queue_header(case, index, users[number], ready)
                case.event(index + 0.25, "header", users[number])
            else:
                sweep_header(case, index, users[number], ahead)
        case.at(index - 100, send)

    # A restart whose stage 3 falls in the cycle of the mark that times the resource out: a later header
    # of the user of slot 2 at timeout 2, and first headers of the users of slots 5 and 10 at the marks
    # where the timeout changes. Each is kept with its timer at 1 and released one boundary later.
    later(made[3]["start"] + 300, 2)
    later(made[5]["start"], 2, ahead=4)
    later(made[6]["start"] + 200, 2, ready=HEADER_AT_ONCE)
    later(made[7]["start"], 5, ahead=4)
    later(made[8]["start"] + 200, 5, ready=HEADER_AT_ONCE)
    later(made[11]["start"] + 300, 10)
    later(made[14]["start"], 10, ahead=4)
    later(made[15]["start"] + 200, 10, ready=HEADER_AT_ONCE)

    # At timeout 1 a first header taken one cycle before the mark sends its grant and releases the
    # resource in stage 3, also at the mark from which the timeout is 3
    later(made[8]["start"], 7, ahead=1)
    later(made[8]["start"] + 300, 7, ready=HEADER_AT_ONCE)
    later(made[9]["start"], 8, ahead=1)
    later(made[9]["start"] + 200, 8, ready=HEADER_AT_ONCE)
    periodic_checks(case, made[1:])
    finish(case, made[-1]["start"] + 1024)
    return case


# POOL timeout of each part, its slots and the slots of its first preamble and of its last one
RESTART_PARTS = [(1, 4, 2, 3), (2, 19, 4, 19), (3, 20, 23, 38)]


def probe_restart_timeout():
    slots = sum(part[1] for part in RESTART_PARTS)
    case = Case("probe_restart_timeout", 1373, slots * 1024 + 64, "+test=probe_restart_timeout")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(guard=2, timeout=RESTART_PARTS[0][0]), guarded)

    # Each part starts once the users of the one before have timed out, and its commit is active
    # from the boundary of their last release, which is still judged with the old timeout
    made = []
    start = 0
    for number, (timeout, count, first, last) in enumerate(RESTART_PARTS):
        preambles = {slot - len(made): ((5 * slot + 1) % 16, (37 * slot + 9) % 128) for slot in range(first, last + 1)}
        part, start = case.layout(start, count, config_fields(case.apb), preambles)
        made += part
        if number + 1 < len(RESTART_PARTS):
            case.write(made[-1]["start"] + 500, "POOL", pool_word(2, RESTART_PARTS[number + 1][0]))
            case.commit(made[-1]["start"] + 500)
    timeouts = {slot: timeout for timeout, _, first, last in RESTART_PARTS for slot in range(first, last + 1)}

    # The 32 users at timeouts 2 and 3 take every resource once. Even slots send the first header alone,
    # odd slots also a header with the recorded E-RNTI one slot later. Every header is taken far from a
    # mark, so the timeout counts from 0 and the resource is released exactly at the timeout's boundary
    # after the last header. At timeout 1 the user has only the rest of its own slot.
    users = {}

    def allocated(case, slot, resource, signature, delay, time):
        number = slot["number"]
        ernti = 0x7400 + number
        users[number] = (resource << 16) | ernti
        if timeouts[number] == 1:
            case.header(slot["start"] + 950, resource, ernti)
            if number % 2:
                case.header(slot["start"] + 990, resource, ernti)
            return
        case.header(made[number + 1]["start"] + 600, resource, ernti)
        if number % 2:
            case.header(made[number + 2]["start"] + 300, resource, ernti)

    case.on_allocation = allocated

    # The last user of each part sends once more in the slot that its release starts, and is dropped
    def after_release(number, release):
        def send(case, time):
            if case.manager.state[users[number] >> 16] != mg.FREE:
                raise AssertionError(f"{case.name}: the user of slot {number} is still held in slot {release}")
            case.header(made[release]["start"] + 600, users[number] >> 16, users[number] & 0xFFFF)
        case.at(made[release]["start"] + 500, send)

    for timeout, _, _, last in RESTART_PARTS:
        after_release(last, last + 1 if timeout == 1 else last + 1 + last % 2 + timeout)

    # STATUS early and late in each slot, so a release shows at the boundary between
    periodic_checks(case, made[1:])
    for slot in made[2:]:
        case.read(slot["start"] + 1000, "STATUS")
    finish(case, made[-1]["start"] + 1024)
    return case


def probe_grant_wait_core_reset():
    case = Case("probe_grant_wait_core_reset", 1364, 13 * 1024 + 64, "+test=probe_grant_wait_core_reset")
    guarded = 1 << mg.EVENT_RESULT_DROPPED
    startup(case, bench_config(guard=2, timeout=20), guarded)
    fields = case.staged
    made, end = case.layout(0, 13, fields, {2: (4, 19), 3: (8, 66), 4: (12, 90), 5: (1, 37), 10: (14, 55), 11: (7, 3)})
    users = {}

    # The first headers of the users of slots 2 to 5 are taken at once while the grant link is held, so
    # two grants wait in the link and two in the block when the core reset comes. Before it, the user of
    # slot 5 sends its E-RNTI again and then another one, and both are taken at once. The reset loses the
    # four grants without a count.
    hold_from = made[3]["start"]
    reset_at = made[7]["start"] + 500
    release = made[7]["start"] + 600
    hold_link(case, LINK_GRANT, hold_from, release)

    def allocated(case, slot, resource, signature, delay, time):
        number = slot["number"]
        ernti = 0x8000 + 0x101 * number
        users[number] = (resource << 16) | ernti
        sends = [(made[number + 1]["start"] + 880, users[number])]
        if number == 5:
            sends.extend([(made[7]["start"] + 300, users[number]), (made[7]["start"] + 310, users[number] ^ 0x0F0F)])

            # Restarts of three users in successive cycles just before the core reset. The first is taken,
            # the second waits its five cycles in the port register and the third fills the register, and a
            # fourth header then finds maci_ready low. The burst is queued a sample ahead of the reset and
            # held back 14 cycles, so that the third header enters at the first core_clk edge after
            # core_rst_n falls and the reset acts two edges later. The two headers in the register are lost
            # uncounted, and the fourth waits at the port through the reset and is taken in the first cycle
            # after it, for a free resource.
            burst = [users[5], users[2], users[3]]
            queue_header(case, reset_at - 1, burst[0], 0, 14)
            for header in burst[1:]:
                queue_header(case, reset_at - 1, header)
            queue_header(case, reset_at - 1, users[number], HEADER_BLOCKED)
            case.event(reset_at + 5, "header", users[number])
        for send, header in sends:
            queue_header(case, send, header, HEADER_AT_ONCE)
            case.event(send + 0.25, "header", header)

    case.on_allocation = allocated
    case.op(reset_at, OP_RESET, DOMAIN_CORE, 40, 1 << 31)
    case.event(reset_at + 0.1, "core_reset")
    periodic_checks(case, made[1:8])
    periodic_checks(case, made[8:], AFTER_CORE_RESET)
    finish(case, end)
    lost_in_reset(case, LINK_GRANT, hold_from, reset_at)
    return case


def probe_grant_wait_pool_head():
    slots = 38
    case = Case("probe_grant_wait_pool_head", 1365, slots * 1024 + 64, "+test=probe_grant_wait_pool_head")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(guard=0, timeout=1), guarded)
    fields = case.staged
    preambles = {number: ((5 * number + 3) % 16, (29 * number + 11) % 128) for number in range(2, slots - 1)}
    made, end = case.layout(0, slots, fields, preambles)

    # The grant link is held for 34 slots at POOL timeout 1 and guard 0. Every user sends its first
    # header in its own slot, which is taken at once. The grants of the users of slots 2 and 3 fill the
    # link, and those of the users of slots 4 to 33 queue in the block, one for each remaining resource,
    # while each resource times out at the next mark. Resource 0 comes round to the pool head in slot 34 with its
    # grant still in the link, so the detections of slots 34 and 35 are not allocated. The 32 grants
    # leave in order after the release, and the detection of slot 36 takes resource 0 again.
    hold_from = made[2]["start"]
    release = made[36]["start"] + 300
    hold_link(case, LINK_GRANT, hold_from, release)

    def hold(case, time):
        case.grant_held = True

    def unhold(case, time):
        case.grant_held = False
        case.manager.granting.clear()

    case.at(hold_from + 0.1, hold)
    case.at(release + 0.1, unhold)

    def allocated(case, slot, resource, signature, delay, time):
        number = slot["number"]
        data = (resource << 16) | (0x9000 + number)
        index = slot["start"] + 960
        queue_header(case, index, data, HEADER_AT_ONCE)
        case.event(index + 0.25, "header", data)

    case.on_allocation = allocated
    periodic_checks(case, made[1:])
    finish(case, end)
    widen_held(case, LINK_GRANT, hold_from, release, GRANT_SLACK)
    return case


def probe_grant_wait_apb_reset():
    long_period = DEFAULTS["TIMING"] & 0xFFFF
    case = Case("probe_grant_wait_apb_reset", 1366, 11 * 1024 + 4 * long_period + 64,
                "+test=probe_grant_wait_apb_reset")
    config = bench_config(guard=2, timeout=20)
    irq_en = (1 << mg.EVENT_ALLOCATION) | (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, config, irq_en, guard=False)
    fields = case.staged
    made, start = case.layout(0, 8, fields, {2: (4, 19), 3: (8, 66), 4: (12, 90), 5: (1, 37), 6: (10, 88),
                                             7: (6, 41)})
    long_first = start
    users = {}

    # The first headers of the users of slots 2 to 6 are taken at once while the grant link is held, and
    # the user of slot 5 sends its E-RNTI again and then another one. The APB reset comes after the
    # allocation of slot 7 with two grants waiting in the link and three in the block. The link is
    # released only once the defaults are active, in the first long slot.
    hold_from = made[3]["start"]
    reset_at = made[7]["start"] + 950
    release = long_first + 600
    hold_link(case, LINK_GRANT, hold_from, release)

    def allocated(case, slot, resource, signature, delay, time):
        number = slot["number"]
        job = slot["job"]
        if job.get("start") is not None:
            case.transmit_dpcch(job, multipath(case))
        if number == 7:
            # Searched in the long slot, where the defaults are active
            defaults = config_fields(DEFAULTS)
            job["fields"].update({name: defaults[name] for name in ("ul_code", "symbols", "path_thresh")})
        if number + 1 >= len(case.slots) - 1:
            return
        ernti = 0xA000 + 0x101 * number
        users[number] = (resource << 16) | ernti
        sends = [(case.slots[number + 1]["start"] + 880, users[number])]
        if number == 5:
            sends.extend([(made[7]["start"] + 300, users[number]), (made[7]["start"] + 310, users[number] ^ 0x0F0F)])
        for send, header in sends:
            queue_header(case, send, header, HEADER_AT_ONCE)
            case.event(send + 0.25, "header", header)

    case.on_allocation = allocated

    # apb_irq is high from the allocation of slot 7 until the reset, which clears EVENTS and IRQ_EN.
    # The first transfer after the reset is a COMMIT, pending until the boundary after the defaults.
    case.check_events(reset_at - 4, clear=False)
    case.op(reset_at, OP_RESET, DOMAIN_APB, 5, 0b101)
    case.apb = dict(DEFAULTS)
    case.staged = config_fields(DEFAULTS)
    case.event(reset_at + 0.1, "apb_reset")
    case.event(reset_at + 0.2, "commit_request", False)
    case.op(reset_at + 8, OP_IRQ, 0)
    periodic_checks(case, made[1:8])

    # The defaults are applied at the first boundary without setting EVENTS[8], and EVENTS is read
    # before its first clear after the reset, so that a commit done there would show.
    case.op(reset_at + 90, OP_READ, ADDRESS["EVENTS"], 0, 1 << mg.EVENT_COMMIT)

    def sent_after_defaults(case, time):
        case.commit_pending = time

    case.at(long_first + 0.4, sent_after_defaults)
    case.read(long_first + 500, "STATUS")

    # The COMMIT stays pending over the first long slot and refuses writes
    case.write(long_first + 500, "THRESH", 150, error=1)
    case.op(long_first + 500, OP_WRITE, ADDRESS["COMMIT"], 1, 1)
    case.op(long_first + 500, OP_READ, ADDRESS["THRESH"], DEFAULTS["THRESH"], 0xFFFFFFFF)
    case.check_mismatch(long_first + 2000)
    case.check_status(long_first + 2000, ("CNT_HEADER", "CNT_ALLOC", "LAST_DET"))
    start = apb_defaults_then_recommit(case, reset_at, start, config, irq_en, long_slots=2)

    # IRQ_EN is written while the case is built, so the model follows its reset and rewrite in time
    def irq_enable(value):
        return lambda case, time: setattr(case, "irq_en", value)

    case.at(reset_at + 0.1, irq_enable(0))
    case.at(long_first + 2 * long_period + 1000.1, irq_enable(irq_en))
    more, end = case.layout(start, 3, fields, {0: (13, 3), 1: (0, 20)})
    periodic_checks(case, more)
    finish(case, end)
    widen_held(case, LINK_GRANT, hold_from, release, GRANT_SLACK)
    return case


# APB RESETS AGAINST THE SLOT TIMEBASE

NAMED_TIMEBASE = 1
NAMED_SET_EARLY = 2
NAMED_HEADER_KEPT = 3
NAMED_SET_FIRST_SLOT = 4
NAMED_SET_AT_ONCE = 5
NAMED_SET_KEPT = 6
NAMED_DEFAULTS_LATE = 7
NAMED_SET_NOT_STAGED = 8

DEFAULT_SLOT = 2 * (DEFAULTS["TIMING"] & 0xFFFF)
HELD_DELAY = 40
HELD_SLOTS = 4
COMMIT_PERIOD = 448


def read_named(case, index, name, message):
    """A register read against the model whose failure names the rule that it checks."""
    def emit(case, time):
        case.op(int(time), OP_READ_NAMED, ADDRESS[name] | message << 12, case.model_register(name), 0xFFFFFFFF)

    case.at(index + 0.3, emit)


def apb_hold(case, index, release, iq_cycles, power_up=False, lead=0):
    """APB reset held up to sample release over an iq reset, or over a core and iq reset as at power-up.

    With a lead the iq reset starts lead apb_clk cycles after the APB fall, and sample index is still the
    first of the new timebase.
    """
    # The APB fall comes up to one apb_clk cycle after the operation, and the iq reset at the first iq_clk
    # edge after the lead. A lead of 7 to 12 cycles lets one more sample through before the reset, so the
    # operation goes a sample earlier. With 6 cycles the reset can start on either side of that sample.
    if lead == 6 or lead > 12:
        raise AssertionError(f"{case.name}: iq reset {lead} apb_clk cycles after the APB fall cannot be placed")
    case.op(index - 1 if lead > 6 else index, OP_APB_HOLD, (1 if power_up else 0) | lead << 4, release, iq_cycles)
    case.apb = dict(DEFAULTS)
    case.irq_en = 0
    case.staged = config_fields(DEFAULTS)
    case.event(index + 0.1, "apb_reset")
    if power_up:
        case.event(index + 0.12, "core_reset")
    case.event(index + 0.15, "iq_reset", 0)


def held_grid(case, first, config):
    """Slots at P 512 from first with a preamble 40 samples in, each detection read back from LAST_DET."""
    preambles = {number: (int(case.rng.integers(0, 16)), HELD_DELAY) for number in range(HELD_SLOTS)}
    made, end = case.layout(first, HELD_SLOTS, config_fields(config), preambles)
    for slot in made:
        read_named(case, slot["start"] + 1000, "LAST_DET", NAMED_TIMEBASE)
    periodic_checks(case, made[1:])
    return end


def probe_apb_held_power_up(name="probe_apb_held_power_up", seed=1381, release=1536):
    total = 2 * DEFAULT_SLOT + HELD_SLOTS * 2 * BENCH_PERIOD + 64
    case = Case(name, seed, total, f"+test={name}")
    config = bench_config()

    # Core and iq released with APB held, and the stream started at iq_clk edge 32. Sample 0 of the
    # timebase is that first sample, with the default P and SLOT_OFFSET until APB sends a set.
    apb_hold(case, 0, release, 4, power_up=True)
    case.layout(0, 2, config_fields(DEFAULTS), {})

    # The set written after the release waits for the defaults, applied at the first boundary, and is
    # applied at the second. Its grid of P 512 starts at sample 0 as well.
    case.configure(release + 1, **config)
    case.commit(release + 1)
    end = held_grid(case, 2 * DEFAULT_SLOT, config)
    finish(case, end)
    return case


def probe_apb_held_power_up_late():
    return probe_apb_held_power_up("probe_apb_held_power_up_late", 1382, 3072)


def probe_apb_held_iq_reset(name="probe_apb_held_iq_reset", seed=1383, lead=20):
    total = 2 * RESET_OFFSET + 4 * 2 * COMMIT_PERIOD + 2 * DEFAULT_SLOT + HELD_SLOTS * 2 * BENCH_PERIOD + 64
    case = Case(name, seed, total, f"+test={name}")
    config = bench_config()
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)

    # Before the resets, a period and an offset that the timebase must not keep over the iq reset
    startup(case, bench_config(period=COMMIT_PERIOD, offset=RESET_OFFSET), guarded)
    fields = case.staged
    made, _ = case.layout(2 * RESET_OFFSET, 4, fields, {1: (int(case.rng.integers(0, 16)), HELD_DELAY)})
    periodic_checks(case, made[1:4])

    # APB reset in traffic, in the readout of slot 3, and an iq reset inside it. The stream goes on, and
    # APB is released lead samples after the restart.
    reset_at = made[3]["start"] + 700
    release = reset_at + lead
    apb_hold(case, reset_at, release, 3)
    case.layout(reset_at, 2, config_fields(DEFAULTS), {})
    case.configure(release + 1, **config)
    case.commit(release + 1)
    end = held_grid(case, reset_at + 2 * DEFAULT_SLOT, config)
    finish(case, end)
    return case


def probe_apb_held_iq_reset_long():
    return probe_apb_held_iq_reset("probe_apb_held_iq_reset_long", 1384, 2300)


# Preamble code and threshold of the set kept over the held reset
PARITY_CODE = 0x0B17
PARITY_THRESH = 192

# Samples from a slot start to the APB reset, and to its release
PARITY_RESET = 800
PARITY_RELEASE = 2000


def probe_apb_held_iq_reset_parity():
    name = "probe_apb_held_iq_reset_parity"
    bench_slot = 2 * BENCH_PERIOD
    reset_at = 5 * bench_slot + PARITY_RESET
    restart = [reset_at + number * DEFAULT_SLOT for number in range(5)]
    total = restart[4] + HELD_SLOTS * bench_slot + 64
    case = Case(name, 1391, total, f"+test={name}")

    # Three commits, so the set kept over the resets carries identity 3 and the set committed under
    # identity 2 searches with another preamble code
    quiet = bench_config(search_en=0)
    searching = bench_config()
    kept = dict(bench_config(thresh=PARITY_THRESH), PRE_CODE=PARITY_CODE)
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)

    def preamble():
        return (int(case.rng.integers(0, 16)), HELD_DELAY)

    startup(case, quiet, guarded)
    made, start = case.layout(0, 2, config_fields(quiet), {})
    case.configure(start - bench_slot + 100, CTRL=searching["CTRL"])
    case.commit(start - bench_slot + 100)
    searched, start = case.layout(start, 2, config_fields(searching), {0: preamble()})
    case.configure(start - bench_slot + 100, PRE_CODE=kept["PRE_CODE"], THRESH=kept["THRESH"])
    case.commit(start - bench_slot + 100)
    last, _ = case.layout(start, 2, config_fields(kept), {0: preamble()})
    periodic_checks(case, made[1:] + searched + last)

    # APB reset in the readout of the last slot, with an iq reset inside it. The timebase restarts on
    # the default P with an unflagged mark, and the core goes on with the kept set until the default
    # set sent at the release takes effect at the start of the fourth slot.
    release = restart[2] + PARITY_RELEASE
    apb_hold(case, reset_at, release, 3)
    long_kept = dict(config_fields(kept), P=config_fields(DEFAULTS)["P"], offset=0)
    case.slot(restart[0], long_kept, preamble())
    case.slot(restart[1], long_kept, preamble())
    case.slot(restart[2], long_kept)

    # Copies are read once the status word has crossed after the release
    read_named(case, release + 20, "LAST_DET", NAMED_SET_KEPT)
    case.check_status(release + 20, ("STATUS", "CNT_HEADER", "CNT_RESULT", "CNT_LOST", "CNT_ALLOC"))
    case.check_mismatch(release + 20)
    case.check_events(release + 20)

    # The set written after the release waits for the defaults and is applied a slot later. The
    # default slot between them searches nothing, so its preamble in the kept set's code is not indicated.
    case.configure(release + 40, **searching)
    case.commit(release + 40)

    def sent_at_defaults(case, time):
        case.commit_pending = time

    case.at(restart[3] + 0.4, sent_at_defaults)
    at_defaults = dict(config_fields(DEFAULTS), pre_code=PARITY_CODE, L=long_kept["L"])
    case.slot(restart[3], at_defaults, preamble())
    read_named(case, restart[3] + 1000, "LAST_DET", NAMED_DEFAULTS_LATE)
    case.read(restart[3] + 1000, "STATUS")
    end = held_grid(case, restart[4], searching)
    finish(case, end)
    return case


# Samples sent ahead of each boundary around the APB reset, and samples from the second one to the release
UNSTAGED_AHEAD = 30
UNSTAGED_RELEASE = 3

# Slot at whose start the second commit is applied. It lies past the default guard of eight slots, so
# the detection in the kept slot is allocated.
UNSTAGED_FIRST = 8


def probe_apb_reset_unstaged():
    name = "probe_apb_reset_unstaged"
    commit_slot = 2 * COMMIT_PERIOD
    boundary = [number * commit_slot for number in range(UNSTAGED_FIRST + 3)]
    applied, cut, defaults_at = boundary[UNSTAGED_FIRST:UNSTAGED_FIRST + 3]
    end = defaults_at + 2 * DEFAULT_SLOT
    case = Case(name, 1392, end + 64, f"+test={name}")

    # The set differs from the defaults only in CTRL, TIMING and PRE_CODE, so a result allocated after
    # the defaults have taken effect gets the same guard and DPCCH timing
    searching = dict(DEFAULTS, CTRL=1, TIMING=timing_word(BENCH_LOG_L, COMMIT_PERIOD), PRE_CODE=PRE_CODE)
    fields = config_fields(searching)
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, searching, guarded)
    made, _ = case.layout(0, UNSTAGED_FIRST + 1, fields, {})
    periodic_checks(case, made[2:UNSTAGED_FIRST])

    # The second commit carries identity 2 and is applied at the first boundary. With P = L + 192 the
    # core takes each mark at the end of the readout before it, and samples sent ahead keep the marks of
    # the first and second boundary waiting for about 380 core cycles.
    case.commit(applied - commit_slot + 100)
    case.op(applied - UNSTAGED_AHEAD - 20, OP_BURST, applied - UNSTAGED_AHEAD, applied + 1)

    # The third commit (identity 3) is written once the first boundary has cleared STATUS[0]. The iq
    # domain takes it, but the APB reset reaches the core while the first mark still blocks the staging,
    # so the core keeps the second set staged and makes it active. The iq domain applies the third set at
    # the second boundary and flags that mark with identity 3. APB is released while that mark waits in
    # the buffer, so the default set (identity 0) waits on the APB side when the mark is taken. The core
    # keeps its set for the slot from there, and the iq domain applies the defaults at the third boundary.
    # The third set equals the second, so that slot runs one set in both domains.
    index = applied - UNSTAGED_AHEAD - 10
    release = cut + UNSTAGED_RELEASE
    case.op(index, OP_POLL, ADDRESS["STATUS"], 0, 1)
    case.op(index, OP_WRITE, ADDRESS["COMMIT"], 1, 0)
    case.op(index, OP_BURST, cut - UNSTAGED_AHEAD, cut + 1)
    case.op(index, OP_WAIT, 12)
    case.op(index, OP_APB_HOLD, 0, release, 0)
    case.apb = dict(DEFAULTS)
    case.irq_en = 0
    case.staged = config_fields(DEFAULTS)
    case.event(applied + 3.1, "apb_reset")

    case.check_status(release + 20, ("STATUS", "CNT_HEADER", "CNT_RESULT", "CNT_LOST", "CNT_ALLOC"))
    case.check_mismatch(release + 20)
    case.check_events(release + 20)
    kept = case.slot(cut, fields, (int(case.rng.integers(0, 16)), HELD_DELAY))
    read_named(case, defaults_at + 300, "LAST_DET", NAMED_SET_NOT_STAGED)

    # The slot from the third boundary runs the defaults with the search off, so its preamble is not
    # indicated. The DPCCH search of the user found in the kept slot comes two slots later.
    at_defaults = dict(config_fields(DEFAULTS), pre_code=fields["pre_code"], L=fields["L"])
    long_slot = case.slot(defaults_at, at_defaults, (int(case.rng.integers(0, 16)), HELD_DELAY))
    read_named(case, defaults_at + 9000, "LAST_DET", NAMED_DEFAULTS_LATE)
    last = case.slot(defaults_at + DEFAULT_SLOT, config_fields(DEFAULTS))
    periodic_checks(case, [kept, long_slot, last], offset=1000)
    finish(case, end)
    return case


# Kept set and set in flight, which differ only in P and in the preamble code
KEPT_PERIOD = 600
STAGED_CODE = 0x0B17
KEPT_DELAY = 80

# COMMITs since the last APB reset up to that of the set in flight, samples from the slot start to the
# APB reset, iq_clk cycles of the iq reset inside it, and samples from the restart to the APB release.
# The first slot after the restart ends its accumulation at sample 640 and ends at sample 10,240. An iq
# reset of 16 cycles or more would read STATUS while APB is held.
STAGED_ROUNDS = [(2, 1060, 1, 700), (3, 1100, 6, 700), (2, 1190, 15, 10100), (3, 1150, 11, 10100),
                 (3, 1120, 3, 4600)]


def probe_apb_held_iq_reset_staged():
    name = "probe_apb_held_iq_reset_staged"
    kept_slot = 2 * KEPT_PERIOD
    rounds = STAGED_ROUNDS
    total = kept_slot + len(rounds) * (2 * kept_slot + 2 * DEFAULT_SLOT) + 2 * kept_slot + 64
    case = Case(name, 1393, total, f"+test={name}")

    kept = dict(DEFAULTS, CTRL=1, TIMING=timing_word(BENCH_LOG_L, KEPT_PERIOD), PRE_CODE=PRE_CODE,
                POOL=pool_word(0, 100))
    changed = {register: kept[register] for register in CONFIG_NAMES if kept[register] != DEFAULTS[register]}
    flight = {"TIMING": timing_word(BENCH_LOG_L, BENCH_PERIOD), "PRE_CODE": STAGED_CODE}
    fields = config_fields(kept)
    long_kept = dict(fields, P=config_fields(DEFAULTS)["P"], offset=0)
    at_defaults = dict(config_fields(DEFAULTS), pre_code=PRE_CODE, L=fields["L"])
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)

    def preamble(delay=HELD_DELAY):
        return (int(case.rng.integers(0, 16)), delay)

    # Preamble in the code of the set in flight
    def flight_preamble(slot, delay):
        signature = (slot["preamble"][0] + int(case.rng.integers(1, 16))) % 16
        other = {"fields": dict(slot["fields"], pre_code=STAGED_CODE), "start": slot["start"],
                 "preamble": (signature, delay)}
        first, values = case.preamble_field(other, case.random_gains(11.0, 14.0), (1.0, 0.5))
        case.field[first:first + len(values)] += values
        window = 2 * fields["L"] + 128

        # A core running the set in flight must indicate it, or the slot proves nothing
        def found_in_flight(case, time):
            case.quantize(slot["start"] + window)
            found = receiver.detect(case.samples[slot["start"]:slot["start"] + window], STAGED_CODE,
                                    fields["L"], fields["thresh"])
            if found["result"] != other["preamble"]:
                raise AssertionError(f"{case.name}: slot {slot['number']} hides the preamble of the set in flight")

        case.at(slot["start"] + window + 256.7, found_in_flight)

    def sent_at_defaults(case, time):
        case.commit_pending = time

    startup(case, kept, guarded)
    case.slot(0, fields)
    start = kept_slot
    for commits, reset_offset, iq_cycles, release_offset in rounds:
        first = case.slot(start, fields, preamble())
        second = case.slot(start + kept_slot, fields, preamble())
        periodic_checks(case, [first, second], offset=1000)

        # Odd count of COMMITs
        if commits == 3:
            case.commit(first["start"] + 1010)

        # Set in flight
        # It is committed late in the slot, so the core stages it at once and the iq reset comes
        # before the boundary where the iq domain would apply it.
        flight_at = second["start"] + 1010
        case.configure(flight_at, **flight)
        case.op(flight_at, OP_POLL, ADDRESS["STATUS"], 0, 1)
        case.op(flight_at, OP_WRITE, ADDRESS["COMMIT"], 1, 0)

        # APB reset over an iq reset
        # The timebase restarts on the default P. The core must search its first slot with the kept
        # set, which indicates the preamble at delay 80 and not the one in the other code at delay 40.
        restart = second["start"] + reset_offset
        release = restart + release_offset
        apb_hold(case, restart, release, iq_cycles)
        searched = case.slot(restart, long_kept, preamble(KEPT_DELAY))
        flight_preamble(searched, HELD_DELAY)

        # Copies after the release
        checks_at = max(release, restart + 980) + 20
        read_named(case, checks_at, "LAST_DET", NAMED_SET_KEPT)
        case.check_status(checks_at, ("STATUS", "CNT_HEADER", "CNT_RESULT", "CNT_LOST", "CNT_ALLOC"))
        case.check_mismatch(checks_at)
        case.check_events(checks_at)

        # Kept set written again
        # It waits for the defaults and is applied a slot after them. The default slot between them
        # searches nothing, neither in the kept code nor in the code of the set in flight.
        case.configure(checks_at + 20, **changed)
        case.commit(checks_at + 20)
        defaults_at = restart + DEFAULT_SLOT
        case.at(defaults_at + 0.4, sent_at_defaults)
        quiet = case.slot(defaults_at, at_defaults, preamble())
        flight_preamble(quiet, KEPT_DELAY)
        read_named(case, defaults_at + 1000, "LAST_DET", NAMED_DEFAULTS_LATE)
        case.read(defaults_at + 1000, "STATUS")
        start = defaults_at + DEFAULT_SLOT

    last, end = case.layout(start, 2, fields, {0: preamble(), 1: preamble()})
    periodic_checks(case, last, offset=1000)
    finish(case, end)
    return case


# Period of the set kept over the APB reset, and samples from its slot start to the APB reset, ten
# samples into the readout
FIRST_MARK_PERIOD = 600
FIRST_MARK_RESET = 650

# Samples added to the window of the first new slot's indication. Its search runs about 120 samples
# behind the stream, because the readout held its mark while the buffer filled, and the fill catches
# up only part of that.
FIRST_MARK_BEHIND = 96

# COMMITs since the last APB reset, apb_clk cycles from the APB fall to the iq reset, iq_clk cycles of
# the iq reset, and samples from sample 0 of the new timebase to the APB release, which comes 2.0 us to
# 19.9 us after the iq release. The readout holds the first mark until about sample 235.
FIRST_MARK_ROUNDS = [(1, 2, 3, 77), (2, 8, 12, 146), (1, 5, 12, 9), (2, 4, 5, 40), (1, 7, 8, 146)]


def probe_apb_held_first_mark():
    name = "probe_apb_held_first_mark"
    kept_slot = 2 * FIRST_MARK_PERIOD
    other_slot = 2 * BENCH_PERIOD
    rounds = FIRST_MARK_ROUNDS
    total = kept_slot + len(rounds) * (kept_slot + FIRST_MARK_RESET + 2 * DEFAULT_SLOT) + 2 * kept_slot + 64
    total += sum(other_slot for commits, _, _, _ in rounds[1:] if commits == 2)
    case = Case(name, 1393, total, f"+test={name}")

    # The kept set differs from the defaults in CTRL, TIMING, PRE_CODE and the guard alone, so all sets
    # share the DPCCH fields. A user's DPCCH search would start past the end of its slot of 600 or 512
    # chips and is dropped with no list. The other set, committed before the kept set in the even rounds,
    # differs from it in TIMING and PRE_CODE.
    kept = dict(DEFAULTS, CTRL=1, TIMING=timing_word(BENCH_LOG_L, FIRST_MARK_PERIOD), PRE_CODE=PRE_CODE,
                POOL=pool_word(0, DEFAULTS["POOL"] >> 8))
    other = dict(kept, TIMING=timing_word(BENCH_LOG_L, BENCH_PERIOD), PRE_CODE=PARITY_CODE)
    kept_fields = config_fields(kept)
    long_kept = dict(kept_fields, P=config_fields(DEFAULTS)["P"])
    at_defaults = dict(config_fields(DEFAULTS), pre_code=kept_fields["pre_code"], L=kept_fields["L"])
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)

    def preamble():
        return (int(case.rng.integers(0, 16)), HELD_DELAY)

    # The stream stops from the iq reset to iq_clk edge 32 after it while the readout runs on, so the
    # indication of the slot read out over the reset, the last output expected at its allocation, comes
    # up to that many samples earlier
    paused = {}

    def allocated(case, slot, resource, signature, delay, time):
        if slot["number"] in paused:
            link, flags, data, earliest, latest, order = case.expect[-1]
            case.expect[-1] = (link, flags, data, earliest - paused[slot["number"]], latest, order)

    case.on_allocation = allocated

    # The first round cuts slot 2, so the default guard of eight slots from power-up would refuse its
    # detection
    startup(case, kept, guarded)
    case.slot(0, kept_fields)
    start = kept_slot
    for number, (commits, lead, cycles, after) in enumerate(rounds):
        if number > 0 and commits == 2:
            between = case.slot(start, config_fields(other), preamble())
            periodic_checks(case, [between], offset=1000)
            case.configure(start + 100, **kept)
            case.commit(start + 100)
            start += other_slot
        grid = case.slot(start, kept_fields, preamble())
        periodic_checks(case, [grid], offset=1000)
        cut = case.slot(start + kept_slot, kept_fields, preamble())
        paused[cut["number"]] = (cycles + 38) // 4

        # APB reset in the readout of the cut slot, with an iq reset inside it. The readout holds the first
        # mark of the new timebase, which runs on the default P, past the APB release. That mark is not
        # flagged, so the core keeps the kept set, allocates the cut slot's detection with its guard and
        # searches the first new slot with it. The iq domain applies the default set at the next boundary.
        reset_at = cut["start"] + FIRST_MARK_RESET
        release = reset_at + after
        apb_hold(case, reset_at, release, cycles, lead=lead)
        first = case.slot(reset_at, long_kept, preamble())
        case.ahead.append((reset_at, reset_at + DEFAULT_SLOT, FIRST_MARK_BEHIND))
        case.check_status(release + 20, ("STATUS", "CNT_HEADER", "CNT_RESULT", "CNT_LOST", "CNT_ALLOC"))
        case.check_mismatch(release + 20)
        case.check_events(release + 20)
        periodic_checks(case, [first])
        read_named(case, reset_at + 1300, "LAST_DET", NAMED_SET_KEPT)
        case.check_status(reset_at + 1300, ("STATUS", "CNT_LOST", "CNT_ALLOC"))

        # The slot from there runs the default set in both domains, so its preamble is not indicated. The
        # sets of the next round are written after that check and applied at the boundary after it.
        defaults_at = reset_at + DEFAULT_SLOT
        case.slot(defaults_at, at_defaults, preamble())
        read_named(case, defaults_at + 1000, "LAST_DET", NAMED_DEFAULTS_LATE)
        case.check_status(defaults_at + 1000, ("STATUS", "CNT_LOST", "CNT_ALLOC"))
        case.check_events(defaults_at + 1000)
        following = rounds[number + 1][0] if number + 1 < len(rounds) else 1
        case.configure(defaults_at + 1100, **(other if following == 2 else kept))
        case.commit(defaults_at + 1100)
        start = defaults_at + DEFAULT_SLOT

    # Grid of the kept set after the last round
    made, end = case.layout(start, 2, kept_fields, {0: preamble()})
    periodic_checks(case, made, offset=1000)
    finish(case, end)
    return case


def probe_apb_reset_commit(name="probe_apb_reset_commit", seed=1385, cycles=2, reset_offset=300, wait=0):
    slots_before = 6
    slots_after = 4
    total = (slots_before + slots_after) * 2 * COMMIT_PERIOD + DEFAULT_SLOT + 64
    case = Case(name, seed, total, f"+test={name}")

    # P = L + 192, so the core takes each mark late, at the end of the previous readout
    config = bench_config(period=COMMIT_PERIOD, guard=2, timeout=3)
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, config, guarded)
    fields = case.staged
    follow_users(case, repeat=False)

    def preamble():
        return (int(case.rng.integers(0, 16)), int(case.rng.integers(0, 9)))

    # The last slot before B1 has no preamble, because its result is allocated after the mark at B1 and so
    # with the guard and DPCCH timing of the set made active there
    made, start = case.layout(0, slots_before, fields, {number: preamble() for number in range(1, slots_before - 1)})
    periodic_checks(case, made[1:slots_before])

    # APB reset in mid-slot. The set is written again and committed before the next boundary B1, where the
    # iq domain applies the defaults. The commit is sent only then and applied at B2, in both domains.
    reset_at = made[slots_before - 1]["start"] + reset_offset
    case.apb_reset(reset_at, cycles)
    if wait:
        case.op(reset_at, OP_WAIT, wait)
    for register in CONFIG_NAMES:
        if config[register] != DEFAULTS[register]:
            case.op(reset_at, OP_WRITE, ADDRESS[register], config[register], 0)
            case.apb[register] = config[register]
    case.op(reset_at, OP_WRITE, ADDRESS["COMMIT"], 1, 0)
    case.staged = config_fields(case.apb)
    case.event(reset_at + 0.2, "commit_request", False)

    def sent_at_defaults(case, time):
        case.commit_pending = time

    case.at(start + 0.4, sent_at_defaults)

    # The slot from B1 runs with the defaults, search off, so its preamble is not indicated. The handset
    # sends it with the cell's preamble code and length, which the committed set holds.
    at_defaults = dict(config_fields(DEFAULTS), pre_code=fields["pre_code"], L=fields["L"])
    long_slot = case.slot(start, at_defaults, preamble())
    read_named(case, long_slot["start"] + 1000, "LAST_DET", NAMED_SET_EARLY)
    case.read(long_slot["start"] + 1000, "STATUS")
    made_b, end = case.layout(start + DEFAULT_SLOT, slots_after, fields,
                              {number: preamble() for number in range(slots_after)})
    periodic_checks(case, made_b)
    finish(case, end)
    return case


def probe_apb_reset_commit_late():
    return probe_apb_reset_commit("probe_apb_reset_commit_late", 1386, 20, 780, 115)


# COMMIT IN FLIGHT AT AN APB RESET

# Set W runs before each round, and set X differs from it in P and in the preamble code. X is written
# and committed at sample 35 of the slot before boundary B1, so the iq domain has loaded it for B1.
FLIGHT_PERIOD = 600
FLIGHT_X_PERIOD = 512
FLIGHT_X_CODE = 0x13C9
FLIGHT_COMMIT = 35
FLIGHT_X_DELAY = 40
FLIGHT_W_DELAY = 80

# Each round: whether X is an odd commit since the last APB reset, the samples before B1 at which the
# APB reset starts, its length in apb_clk cycles, and whether X runs from B1. With this case's stream the
# first eight rounds release apb_rst_n 12.8 to 18.2 apb_clk cycles ahead of B1's first sample. The
# default set sent at the release reaches the iq domain 380 to 410 ns later, after B1, so X runs from B1
# in both domains. The last round releases 22 cycles ahead, and the default set takes B1.
FLIGHT_ROUNDS = [(False, 4, 16, True), (True, 3, 9, True), (False, 3, 14, True), (True, 2, 8, True),
                 (False, 2, 6, True), (True, 4, 20, True), (False, 3, 10, True), (True, 2, 4, True),
                 (False, 4, 12, False)]


def added_preamble(case, slot, fields, preamble):
    """A second preamble in a slot, coded with another set's preamble code."""
    other = {"fields": fields, "start": slot["start"], "preamble": preamble}
    first, values = case.preamble_field(other, case.random_gains(11.0, 14.0), (1.0, 0.5))
    case.field[first:first + len(values)] += values


def probe_apb_reset_commit_in_flight():
    name = "probe_apb_reset_commit_in_flight"
    w_slot = 2 * FLIGHT_PERIOD
    x_slot = 2 * FLIGHT_X_PERIOD
    total = 2 * w_slot + 64
    for odd, _, _, x_first in FLIGHT_ROUNDS:
        total += (x_slot if x_first else 0) + DEFAULT_SLOT + w_slot + (w_slot if odd else 0)
    case = Case(name, 1393, total, f"+test={name}")

    # The DPCCH search of a user found from B1 runs in the slot of the default set, so W keeps the
    # default SEARCH and UL_CODE, which the searcher reads from the set active when it runs
    config = dict(DEFAULTS, CTRL=1, TIMING=timing_word(BENCH_LOG_L, FLIGHT_PERIOD), PRE_CODE=PRE_CODE,
                  DPCCH_START=(1 << 16) | 100, POOL=pool_word(0, 3))
    changed = {"TIMING": timing_word(BENCH_LOG_L, FLIGHT_X_PERIOD), "PRE_CODE": FLIGHT_X_CODE}
    w_fields = config_fields(config)
    x_fields = config_fields(dict(config, **changed))
    at_defaults = dict(config_fields(DEFAULTS), pre_code=FLIGHT_X_CODE, L=x_fields["L"])
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)

    def signature():
        return int(case.rng.integers(0, 16))

    def w_grid(start, preamble=None):
        slot = case.slot(start, w_fields, preamble)
        periodic_checks(case, [slot], offset=1000)
        return start + w_slot

    def lost_commit(case, time):
        case.commit_pending = None

    def sent_at_defaults(case, time):
        case.commit_pending = time

    # Power-up counts as an APB reset, so W is the first commit after it, as after every later release
    startup(case, config, guarded)
    case.slot(0, w_fields)
    start = w_slot

    for odd, ahead, cycles, x_first in FLIGHT_ROUNDS:
        # W committed a second time makes X the third commit
        if odd:
            case.commit(start + FLIGHT_COMMIT)
            start = w_grid(start)

        # X committed early in the slot before B1, and the APB reset released shortly before B1
        case.configure(start + FLIGHT_COMMIT, **changed)
        case.commit(start + FLIGHT_COMMIT)
        boundary = w_grid(start)
        # The reset drops X's COMMIT on the APB side, so it never sets EVENTS[8]
        case.apb_reset(boundary - ahead, cycles)
        case.at(boundary - ahead + 0.15, lost_commit)

        # W written again after the release. The COMMIT goes out once the iq domain has applied the
        # default set, and W takes effect at the boundary after that.
        index = boundary + 20
        case.write(index, "IRQ_EN", guarded)
        case.configure(index, **config)
        case.commit(index)

        # The slot from B1 runs one set in both domains. A preamble in X's code 40 samples in and one in
        # W's code 80 samples in tell which set the core searches, and the next boundary tells which P
        # the iq domain applied.
        if x_first:
            first = case.slot(boundary, x_fields, (signature(), FLIGHT_X_DELAY))
            defaults_at = boundary + x_slot
            case.at(defaults_at + 0.4, sent_at_defaults)
        else:
            first = case.slot(boundary, at_defaults, (signature(), FLIGHT_X_DELAY))
            defaults_at = boundary
        added_preamble(case, first, w_fields, (signature(), FLIGHT_W_DELAY))
        periodic_checks(case, [first], offset=1000)

        # The default set follows in both domains with the search off, and W after it. The preamble of
        # the next round's B1 tells where W's grid starts.
        if x_first:
            long_slot = case.slot(defaults_at, at_defaults, (signature(), FLIGHT_X_DELAY))
            periodic_checks(case, [long_slot], offset=2000)
        start = defaults_at + DEFAULT_SLOT

    start = w_grid(start, (signature(), HELD_DELAY))
    finish(case, start)
    return case


# COMMIT NEVER STAGED BY THE CORE, CUT BY A LONG APB RESET

# Each round: COMMITs since the last APB reset up to that of set X, and samples from boundary B1 to the
# APB release. A release 3 samples after B1 finds B1's flagged mark still waiting in the buffer. The
# later ones come after the core has taken it and before the iq domain's boundary after B1.
CHANGED_ROUNDS = [(3, 3), (4, 200), (3, 600), (4, 3)]


def probe_apb_reset_unstaged_changed():
    name = "probe_apb_reset_unstaged_changed"
    w_slot = 2 * COMMIT_PERIOD
    x_slot = 2 * FLIGHT_X_PERIOD
    rounds = CHANGED_ROUNDS
    total = w_slot + len(rounds) * (3 * w_slot + x_slot + DEFAULT_SLOT) + 2 * w_slot + 64
    case = Case(name, 1394, total, f"+test={name}")

    # W has P = L + 192, so the core takes each mark at the end of the readout before it. X differs
    # from W in P and in the preamble code. Both keep the default DPCCH start, so a user's DPCCH search
    # would start past the end of a slot of W or X and is dropped with no list.
    config = dict(DEFAULTS, CTRL=1, TIMING=timing_word(BENCH_LOG_L, COMMIT_PERIOD), PRE_CODE=PRE_CODE,
                  POOL=pool_word(0, DEFAULTS["POOL"] >> 8))
    changed = {register: config[register] for register in CONFIG_NAMES if config[register] != DEFAULTS[register]}
    w_fields = config_fields(config)
    x_fields = config_fields(dict(config, TIMING=timing_word(BENCH_LOG_L, FLIGHT_X_PERIOD), PRE_CODE=FLIGHT_X_CODE))
    at_defaults = dict(config_fields(DEFAULTS), pre_code=FLIGHT_X_CODE, L=x_fields["L"])
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)

    def signature():
        return int(case.rng.integers(0, 16))

    # A core that searches the slot from B1 with W must indicate W's preamble, or the slot proves nothing
    def w_preamble(slot, preamble):
        added_preamble(case, slot, w_fields, preamble)
        window = 2 * w_fields["L"] + 128

        def found_with_w(case, time):
            case.quantize(slot["start"] + window)
            found = receiver.detect(case.samples[slot["start"]:slot["start"] + window], w_fields["pre_code"],
                                    w_fields["L"], w_fields["thresh"])
            if found["result"] != preamble:
                raise AssertionError(f"{case.name}: slot {slot['number']} hides the preamble in the code of W")

        case.at(slot["start"] + window + 256.7, found_with_w)

    startup(case, config, guarded)
    case.slot(0, w_fields)
    start = w_slot

    for commits, after in rounds:
        grid = case.slot(start, w_fields, (signature(), HELD_DELAY))
        periodic_checks(case, [grid], offset=1000)
        if commits == 4:
            case.commit(grid["start"] + 100)
        before = case.slot(start + w_slot, w_fields)
        applied = start + 2 * w_slot
        cut = applied + w_slot
        defaults_at = cut + x_slot
        release = cut + after

        # W committed again and applied at B0. Samples sent ahead keep the marks of B0 and B1 waiting in
        # the buffer for about 390 core cycles.
        case.commit(before["start"] + 100)
        case.op(applied - UNSTAGED_AHEAD - 20, OP_BURST, applied - UNSTAGED_AHEAD, applied + 1)

        # X written and committed once B0 has cleared STATUS[0]. The iq domain loads it for B1, but the
        # core cannot stage it while B0's flagged mark waits, and the APB reset comes in that wait. APB is
        # held past B1, so no set is staged in the core when the iq domain applies X there. The wait of
        # 20 apb_clk cycles puts the APB fall about 230 ns after the iq domain has loaded X and about
        # 2.5 us before the core takes B0's mark.
        index = applied - UNSTAGED_AHEAD - 10
        case.op(index, OP_POLL, ADDRESS["STATUS"], 0, 1)
        case.op(index, OP_WRITE, ADDRESS["TIMING"], timing_word(BENCH_LOG_L, FLIGHT_X_PERIOD), 0)
        case.op(index, OP_WRITE, ADDRESS["PRE_CODE"], FLIGHT_X_CODE, 0)
        case.op(index, OP_WRITE, ADDRESS["COMMIT"], 1, 0)
        case.op(index, OP_BURST, cut - UNSTAGED_AHEAD, cut + 1)
        case.op(index, OP_WAIT, 20)
        case.op(index, OP_APB_HOLD, 0, release, 0)
        case.apb = dict(DEFAULTS)
        case.irq_en = 0
        case.staged = config_fields(DEFAULTS)
        case.event(applied + 4.1, "apb_reset")

        # The core makes W active at B0's mark
        case.slot(applied, w_fields, (signature(), HELD_DELAY))
        checks_at = max(release, cut + 104) + 20
        case.check_status(checks_at)
        case.check_mismatch(checks_at)
        case.check_events(checks_at)

        # The slot from B1 runs X in both domains. A preamble in X's code 40 samples in must be indicated
        # and one in W's code 80 samples in must not.
        x_signature = signature()
        w_signature = (x_signature + int(case.rng.integers(1, 16))) % 16
        first = case.slot(cut, x_fields, (x_signature, FLIGHT_X_DELAY))
        w_preamble(first, (w_signature, FLIGHT_W_DELAY))
        periodic_checks(case, [first], offset=1000)

        # The default set sent at the release takes effect at the next boundary in both domains, with the
        # search off. W written again after that check waits for the iq domain to apply the defaults.
        long_slot = case.slot(defaults_at, at_defaults, (signature(), FLIGHT_X_DELAY))
        added_preamble(case, long_slot, w_fields, (signature(), FLIGHT_W_DELAY))
        periodic_checks(case, [long_slot], ("STATUS", "CNT_HEADER", "CNT_RESULT", "CNT_LOST", "CNT_ALLOC"), 2000)
        index = defaults_at + 2100
        case.write(index, "IRQ_EN", guarded)
        case.configure(index, **changed)
        case.commit(index)
        start = defaults_at + DEFAULT_SLOT

    # Grid of W after the last round
    made, end = case.layout(start, 2, w_fields, {0: (signature(), HELD_DELAY)})
    periodic_checks(case, made[:1], offset=1000)
    finish(case, end)
    return case


# COMMITS AROUND THE FIRST SAMPLE AFTER AN IQ RESET

QUIET_PERIOD = 600

# iq_clk cycles of each iq reset, the apb_clk edge after its release at which COMMIT completes, and
# whether the iq domain applies the committed set at once. The first sample comes about 52 apb_clk
# cycles after the release. A COMMIT up to edge 8 goes out before the APB side sees the iq domain
# running and sends the committed set again, and one at edge 30 follows that set early enough. From
# edge 46 on the new set reaches the iq domain after its first sample. Edges 44 and 45 are left out,
# because there the set can reach the iq domain in the cycle of its first sample, and applying it at
# once or at the next boundary are both correct.
FIRST_SAMPLE_COMMITS = [(12, 4, True), (3, 30, True), (5, 46, False), (8, 47, False), (4, 48, False),
                        (10, 49, False), (6, 50, False), (7, 51, False), (11, 53, False), (9, 56, False)]


def reset_iq_commit(case, index, cycles, commit_edge, at_once):
    case.op(index, OP_RESET_COMMIT, cycles, commit_edge)
    case.staged = config_fields(case.apb)
    case.event(index + 0.1, "iq_reset", 0)
    case.event(index + 0.2, "commit_request", at_once)


def probe_commit_first_sample():
    quiet_slot = 2 * QUIET_PERIOD
    search_slot = 2 * BENCH_PERIOD
    reset_offset = 900
    rounds = FIRST_SAMPLE_COMMITS
    total = reset_offset + sum(search_slot if first else quiet_slot for _, _, first in rounds)
    total += len(rounds) * (search_slot + reset_offset) + 64
    case = Case("probe_commit_first_sample", 1389, total, "+test=probe_commit_first_sample")

    # Set A runs with the search off and a longer slot, set B searches at the bench period. Both
    # have the same preamble code and L, so the preamble sent in the first slot after each iq reset
    # is indicated exactly when the core runs B there.
    quiet = bench_config(period=QUIET_PERIOD, search_en=0)
    searching = bench_config()
    changed = {register: searching[register] for register in ("CTRL", "TIMING")}
    restored = {register: quiet[register] for register in ("CTRL", "TIMING")}
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, quiet, guarded)
    case.slot(0, config_fields(quiet))
    case.configure(300, **changed)
    reset_at = reset_offset

    def preamble():
        return (int(case.rng.integers(0, 16)), HELD_DELAY)

    for cycles, edge, first in rounds:
        # B is committed after the release. A COMMIT that meets the resent A makes the first slot run A
        # in both domains and B follow at the next boundary. An early one makes B active from sample 0.
        reset_iq_commit(case, reset_at, cycles, edge, first)
        if first:
            case.slot(reset_at, config_fields(searching), preamble())
            read_named(case, reset_at + 1000, "LAST_DET", NAMED_SET_AT_ONCE)
            case.read(reset_at + 300, "STATUS")
            start = reset_at + search_slot
        else:
            case.slot(reset_at, config_fields(quiet), preamble())
            read_named(case, reset_at + 1000, "LAST_DET", NAMED_SET_FIRST_SLOT)
            case.read(reset_at + 1100, "STATUS")
            start = reset_at + quiet_slot
        searched = case.slot(start, config_fields(searching), preamble())
        periodic_checks(case, [searched])

        # Back to A, with B written again for the next reset
        case.configure(start + 500, **restored)
        case.commit(start + 500)
        quiet_start = start + search_slot
        case.slot(quiet_start, config_fields(quiet))
        case.configure(quiet_start + 100, **changed)
        periodic_checks(case, case.slots[-1:])
        reset_at = quiet_start + reset_offset

    finish(case, reset_at)
    return case


# iq_clk cycles of each iq reset, the apb_clk edge after its release at which the COMMIT of B completes,
# and whether the iq domain applies B at once. The edges are those of the rounds above. The writes and
# the COMMIT made in the reset take about 30 cycles, and the bench fails a reset that ends before them.
IN_RESET_COMMITS = [(40, 4, True), (43, 30, True), (41, 46, False), (44, 47, False), (48, 48, False),
                    (42, 49, False), (46, 50, False), (45, 51, False), (47, 53, False)]


def probe_commit_in_iq_reset():
    quiet_slot = 2 * QUIET_PERIOD
    search_slot = 2 * BENCH_PERIOD
    reset_offset = 960
    rounds = IN_RESET_COMMITS
    total = reset_offset + sum(search_slot if first else quiet_slot for _, _, first in rounds)
    total += len(rounds) * (2 * search_slot + reset_offset) + 64
    case = Case("probe_commit_in_iq_reset", 1390, total, "+test=probe_commit_in_iq_reset")

    # B is active before each iq reset. A is committed in the reset, so the core stages it without
    # making it active, and B is committed again after the release.
    quiet = bench_config(period=QUIET_PERIOD, search_en=0)
    searching = bench_config()
    changed = {register: searching[register] for register in ("CTRL", "TIMING")}
    restored = {register: quiet[register] for register in ("CTRL", "TIMING")}
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, searching, guarded)
    case.slot(0, config_fields(searching))
    reset_at = reset_offset

    def preamble():
        return (int(case.rng.integers(0, 16)), HELD_DELAY)

    for cycles, edge, first in rounds:
        # A written and committed in the reset, which only the core acknowledges, then B written
        case.op(reset_at, OP_RESET_COMMIT, cycles, 0)
        case.event(reset_at + 0.1, "iq_reset", 0)
        case.op(reset_at, OP_POLL, ADDRESS["STATUS"], 4, 4)
        case.configure(reset_at, **restored)
        case.commit(reset_at, before_stream=True)
        case.configure(reset_at, **changed)

        # COMMIT of B after the release
        case.op(reset_at, OP_RESET_COMMIT, 0, edge)
        case.staged = config_fields(case.apb)
        case.event(reset_at + 0.2, "commit_request", first)
        if first:
            case.slot(reset_at, config_fields(searching), preamble())
            read_named(case, reset_at + 1000, "LAST_DET", NAMED_SET_AT_ONCE)
            case.read(reset_at + 300, "STATUS")
            start = reset_at + search_slot
        else:
            case.slot(reset_at, config_fields(quiet), preamble())
            read_named(case, reset_at + 1000, "LAST_DET", NAMED_SET_FIRST_SLOT)
            case.read(reset_at + 1100, "STATUS")
            start = reset_at + quiet_slot
        searched = case.slot(start, config_fields(searching), preamble())
        periodic_checks(case, [searched])

        # A slot with no preamble lets the path list of the searched one finish before the next reset
        case.slot(start + search_slot, config_fields(searching))
        reset_at = start + search_slot + reset_offset

    finish(case, reset_at)
    return case


# RESETS BETWEEN TWO CLOCK EDGES

# Fall after a rising edge and length of each pulse, in 1/256 of a period of the reset's own clock
CORE_EDGE_PULSES = [(77, 7782), (154, 77), (218, 333)]
APB_EDGE_PULSES = [(64, 128, 0, 0), (192, 384, 0, 1), (128, 3123, 1, 0), (26, 154, 1, 0)]
CORE_EDGE_PREAMBLES = [((6, 41), (10, 88)), ((1, 17), (13, 70)), ((8, 102), (3, 55))]
FREE_HEADER = (31 << 16) | 0x0031


def core_reset_edge(case, index, phase, length, header):
    """core_rst_n pulsed between two core_clk edges with header offered for a free resource over it."""
    case.op(index, OP_RESET_EDGE, DOMAIN_CORE | 1 << 4, phase | length << 16, header)
    case.event(index + 0.05, "header", header)
    case.event(index + 0.1, "core_reset")
    case.event(index + 0.25, "header", header)


def probe_core_reset_edge():
    rounds = len(CORE_EDGE_PULSES)
    slots = 2 + 5 * rounds + 2
    case = Case("probe_core_reset_edge", 1387, slots * 1024 + 64, "+test=probe_core_reset_edge")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH)
    startup(case, bench_config(guard=2, timeout=20), guarded)
    fields = case.staged
    follow_users(case, dpcch=False)
    preambles = {}
    for number, (first, second) in enumerate(CORE_EDGE_PREAMBLES):
        preambles[2 + 5 * number] = first
        preambles[4 + 5 * number] = second
    made, end = case.layout(0, slots, fields, preambles)

    # Each pulse comes while every link holds a request (the path list and grant of the first user of the
    # round, the AI of the second) and a header for a free resource is offered on maci
    lost = []
    for number, (phase, length) in enumerate(CORE_EDGE_PULSES):
        base = 2 + 5 * number
        reset_at = made[base + 2]["start"] + 950
        release = reset_at + 60
        holds = {LINK_PATH: made[base + 1]["start"], LINK_GRANT: made[base + 1]["start"],
                 LINK_AI: made[base + 2]["start"]}
        for link, hold_from in holds.items():
            hold_link(case, link, hold_from, release)
        core_reset_edge(case, reset_at, phase, length, FREE_HEADER)
        read_named(case, reset_at + 40, "CNT_HEADER", NAMED_HEADER_KEPT)
        lost.append((holds, reset_at))
    periodic_checks(case, made[1:4])
    periodic_checks(case, made[5:], AFTER_CORE_RESET)
    finish(case, end)
    for holds, reset_at in lost:
        for link, hold_from in holds.items():
            lost_in_reset(case, link, hold_from, reset_at)
    return case


def probe_apb_reset_edge():
    case = Case("probe_apb_reset_edge", 1388, 64, "+test=probe_apb_reset_edge")

    # No sample is taken, so every commit is applied at once
    for phase, length, traffic, error_first in APB_EDGE_PULSES:
        case.op(0, OP_WRITE, ADDRESS["IRQ_EN"], 1 << mg.EVENT_COMMIT, 0)
        case.op(0, OP_POLL, ADDRESS["STATUS"], 0, 1)
        case.op(0, OP_WRITE, ADDRESS["COMMIT"], 1, 0)
        case.op(0, OP_POLL, ADDRESS["STATUS"], 0, 1)
        case.op(0, OP_WAIT, 4)
        case.op(0, OP_IRQ, 1)
        case.op(0, OP_RESET_EDGE, DOMAIN_APB | traffic << 4 | error_first << 5, phase | length << 16, 0)
        for name in CONFIG_NAMES + ["IRQ_EN"]:
            case.op(0, OP_READ, ADDRESS[name], DEFAULTS.get(name, 0), 0xFFFFFFFF)
        case.op(0, OP_READ, ADDRESS["EVENTS"], 0, 0xFFFFFFFF)
        case.op(0, OP_READ, ADDRESS["STATUS"], 0, 0xFFFFFFFE)
        case.op(0, OP_IRQ, 0)
    finish(case, 0)
    return case


def read_field(case, index, name, mask):
    """Reads one register field against the model, and a failure names the field."""
    def read(case, time):
        case.op(int(time), OP_READ_FIELD, ADDRESS[name], case.model_register(name), mask)
    case.at(index + 0.3, read)


def path_count(case, index, resource, count):
    case.op(index, OP_PATH_COUNT, resource, count, 1)


HELD_MASK = 0x3F00


def probe_search_start_order():
    period = 900
    case = Case("probe_search_start_order", 1378, 6 * 2 * period + 64, "+test=probe_search_start_order")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(period=period, guard=0, timeout=4, dpcch_slots=2, dpcch_chips=800), guarded)
    case.op(0, OP_PATH_COUNT, 0, 0, 0)

    # The user of slot 2 is searched in slot 4 from position 1,653. DPCCH_START then drops to one
    # slot and 10 chips, so the user of slot 3 is searched in slot 4 as well, from position 14. Its
    # job is queued behind the first one but starts first, while the searcher is idle.
    made, start = case.layout(0, 3, case.staged, {2: (6, 61)})
    commit_at = made[2]["start"] + 1000
    case.write(commit_at, "DPCCH_START", (1 << 16) | 10)
    case.commit(commit_at)
    more, end = case.layout(start, 3, config_fields(case.apb), {0: (11, 2)})
    made += more

    def allocated(case, slot, resource, signature, delay, time):
        job = slot["job"]
        case.transmit_dpcch(job, multipath(case))
        if slot["number"] == 3:
            path_count(case, made[4]["start"] + 700, resource, 1)
        else:
            path_count(case, made[4]["start"] + 700, resource, 0)
            path_count(case, made[5]["start"] + 600, resource, 1)

    case.on_allocation = allocated
    periodic_checks(case, made[1:])
    finish(case, end)
    return case


def probe_search_start_beyond():
    long_period = 1296
    short_period = 479
    total = 2 * 2 * long_period + 4 * 2 * short_period + 64
    case = Case("probe_search_start_beyond", 1375, total, "+test=probe_search_start_beyond")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(period=long_period, guard=0, timeout=4, dpcch_slots=2, dpcch_chips=847), guarded)
    case.op(0, OP_PATH_COUNT, 0, 0, 0)

    # The user of slot 1 is searched in slot 3 from position 1,700. A commit of P = 479 with one
    # slot and 265 chips then makes slot 3 only 958 samples long, so that job never starts. The
    # users of slots 2 and 3, queued behind it, are searched in slots 3 and 4 while the searcher
    # is idle.
    made, start = case.layout(0, 2, case.staged, {1: (9, 14)})
    commit_at = made[1]["start"] + 1000
    case.configure(commit_at, TIMING=timing_word(BENCH_LOG_L, short_period), DPCCH_START=(1 << 16) | 265)
    case.commit(commit_at)
    more, end = case.layout(start, 4, config_fields(case.apb), {0: (3, 40), 1: (13, 100)})
    made += more

    def allocated(case, slot, resource, signature, delay, time):
        job = slot["job"]
        number = slot["number"]
        if job.get("start") is not None:
            case.transmit_dpcch(job, multipath(case))
        if number == 2:
            path_count(case, made[4]["start"] + 300, resource, 1)
        else:
            path_count(case, made[5]["start"] + 400, resource, 0 if number == 1 else 1)

    case.on_allocation = allocated
    periodic_checks(case, made[1:])
    finish(case, end)
    return case


def probe_grant_wait_restart():
    slots = 16
    case = Case("probe_grant_wait_restart", 1376, slots * 1024 + 64, "+test=probe_grant_wait_restart")
    guarded = (1 << mg.EVENT_RESULT_DROPPED) | (1 << mg.EVENT_MISMATCH) | (1 << mg.EVENT_SLOT_LOST)
    startup(case, bench_config(guard=0, timeout=8), guarded)
    preambles = {number: ((5 * number + 2) % 16, (43 * number + 7) % 128) for number in range(2, 7)}
    made, end = case.layout(0, slots, case.staged, preambles)

    # The grant of the user of slot 2 leaves before the grant link is held. The grant requests of the
    # users of slots 3 to 6 fill the link and wait in the block. The user of slot 2 then sends its
    # recorded E-RNTI at a count of 5, which must restart its timeout, so that it is not released at
    # the boundary of slot 10 before the link is released and is released at the boundary of slot 15
    # instead.
    hold_from = made[3]["start"]
    release = made[10]["start"] + 300
    hold_link(case, LINK_GRANT, hold_from, release)

    def allocated(case, slot, resource, signature, delay, time):
        number = slot["number"]
        data = (resource << 16) | (0xB000 + 0x101 * number)
        sends = [slot["start"] + 960]
        if number == 2:
            sends.append(made[7]["start"] + 100)
        if number == 6:
            # Its first header may be taken at once or after the release, so its timer is restarted
            # once more after the release to give one release boundary for both
            sends.append(made[11]["start"] + 600)
        for index in sends:
            queue_header(case, index, data, HEADER_AT_ONCE)
            case.event(index + 0.25, "header", data)

    case.on_allocation = allocated
    for number in (10, 15):
        read_field(case, made[number]["start"] + 100, "STATUS", HELD_MASK)
        read_field(case, made[number]["start"] + 100, "EVENTS", 1 << mg.EVENT_RELEASE)
    read_field(case, release + 60, "CNT_HEADER", 0xFFFF)
    read_field(case, release + 60, "EVENTS", 1 << mg.EVENT_HEADER_DROPPED)
    periodic_checks(case, made[1:])
    finish(case, end)
    widen_held(case, LINK_GRANT, hold_from, release, GRANT_SLACK)
    return case


BUILDERS = {"workload": workload, "idle": idle, "reset_core": reset_core, "reset_iq": reset_iq,
            "reset_apb": reset_apb, "limits": limits, "stalls": stalls, "races": races,
            "queue": queue, "symbols": symbols, "handover": handover, "rollover": rollover,
            "probe_reset_short": probe_reset_short, "probe_bypass_core": probe_bypass_core,
            "probe_bypass_iq_apb": probe_bypass_iq_apb, "probe_bypass_header": probe_bypass_header,
            "probe_pool_full": probe_pool_full, "probe_timeout": probe_timeout,
            "probe_timing_edge": probe_timing_edge, "probe_offset_max": probe_offset_max,
            "probe_shrink_period": probe_shrink_period, "probe_counter_max": probe_counter_max,
            "probe_iq_reset_search": probe_iq_reset_search, "probe_iq_reset_queued": probe_iq_reset_queued,
            "probe_timeout_commit": probe_timeout_commit, "probe_iq_reset_readout": probe_iq_reset_readout,
            "probe_iq_reset_last_chip": probe_iq_reset_last_chip,
            "probe_iq_reset_held_result": probe_iq_reset_held_result,
            "probe_iq_reset_result_flush": probe_iq_reset_result_flush,
            "probe_ai_hold_current": probe_ai_hold_current,
            "probe_iq_reset_held_counters": probe_iq_reset_held_counters,
            "probe_core_reset_links": probe_core_reset_links, "probe_apb_reset_links": probe_apb_reset_links,
            "probe_ai_hold_queue_full": probe_ai_hold_queue_full,
            "probe_grant_hold_queue_full": probe_grant_hold_queue_full,
            "probe_path_hold_queue_full": probe_path_hold_queue_full,
            "probe_header_pair_mismatch": probe_header_pair_mismatch,
            "probe_header_not_held": probe_header_not_held, "probe_header_at_release": probe_header_at_release,
            "probe_grant_wait_first": probe_grant_wait_first,
            "probe_header_mismatch_release": probe_header_mismatch_release,
            "probe_header_restart_at_mark": probe_header_restart_at_mark,
            "probe_restart_timeout": probe_restart_timeout,
            "probe_grant_wait_core_reset": probe_grant_wait_core_reset,
            "probe_grant_wait_pool_head": probe_grant_wait_pool_head,
            "probe_grant_wait_apb_reset": probe_grant_wait_apb_reset,
            "probe_apb_held_power_up": probe_apb_held_power_up,
            "probe_apb_held_power_up_late": probe_apb_held_power_up_late,
            "probe_apb_held_iq_reset": probe_apb_held_iq_reset,
            "probe_apb_held_iq_reset_long": probe_apb_held_iq_reset_long,
            "probe_apb_held_iq_reset_parity": probe_apb_held_iq_reset_parity,
            "probe_apb_reset_unstaged": probe_apb_reset_unstaged,
            "probe_apb_held_iq_reset_staged": probe_apb_held_iq_reset_staged,
            "probe_apb_held_first_mark": probe_apb_held_first_mark,
            "probe_apb_reset_commit": probe_apb_reset_commit,
            "probe_apb_reset_commit_late": probe_apb_reset_commit_late,
            "probe_apb_reset_commit_in_flight": probe_apb_reset_commit_in_flight,
            "probe_apb_reset_unstaged_changed": probe_apb_reset_unstaged_changed,
            "probe_commit_first_sample": probe_commit_first_sample,
            "probe_commit_in_iq_reset": probe_commit_in_iq_reset,
            "probe_core_reset_edge": probe_core_reset_edge, "probe_apb_reset_edge": probe_apb_reset_edge,
            "probe_search_start_order": probe_search_start_order,
            "probe_search_start_beyond": probe_search_start_beyond,
            "probe_grant_wait_restart": probe_grant_wait_restart}


def main():
    names = sys.argv[1:] or list(BUILDERS)
    longcode.check_c2_taps()
    longcode.check_c2_against_shift(PRE_CODE, 16)
    longcode.check_c2_against_shift(UL_CODE, 16)
    for name in names:
        case = BUILDERS[name]()
        case.write_files(HERE)
        links = [sum(1 for item in case.expect if item[0] == link) for link in (LINK_AI, LINK_GRANT, LINK_PATH)]
        print(f"{name}: {case.total} samples, {len(case.script)} operations, ai {links[0]} grant {links[1]} path {links[2]}, "
              f"{case.reported_ties} path lists that rest on the tie rule")


if __name__ == "__main__":
    main()
