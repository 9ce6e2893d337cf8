#!/usr/bin/env python3
import argparse
import sys
from collections import deque

LINKS = 64
CARRIERS = 4
CLASSES = 8
SYMBOLS = 14
RESET_SYMBOL = 13

DROPPED = 0
SKIPPED = 1
WAITS_ENDED = 2
OVERRUN = 3

# how the IFFT offers an observation
IN_ORDER = 0
KEPT = 1
LATE = 2
HELD = 3


class StimulusError(Exception):
    pass


# integer operators

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sats(value, width):
    limit = 1 << (width - 1)
    return max(-limit, min(limit - 1, value))


def satu(value, width):
    return max(0, min((1 << width) - 1, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def seed(k):
    divisor = 257 + 2 * k
    return ((1 << 25) + divisor) // (2 * divisor)


SEED = [seed(k) for k in range(128)]


# filter arithmetic

def predict(coef_i, coef_q, magnitude, qnoise, xi, xq, p):
    xi_p = sats(rnd(coef_i * xi - coef_q * xq, 15), 18)
    xq_p = sats(rnd(coef_i * xq + coef_q * xi, 15), 18)
    p_p = satu(rnd(magnitude * p, 15) + qnoise, 20)
    return xi_p, xq_p, p_p


def reciprocal(s):
    pos = s.bit_length() - 1
    normalized = s << (20 - pos)
    mantissa = normalized >> 5
    index = (normalized >> 13) & 127
    r0 = SEED[index]
    t = rnd(mantissa * r0, 15)
    d = (1 << 17) - t
    r1 = min(rnd(r0 * d, 16), 1 << 16)
    return r1, pos


def gain(p_p, r):
    s = p_p + r
    if s == 0:
        return s, 0
    r1, pos = reciprocal(s)
    return s, min(rnd(p_p * r1, pos), 1 << 16)


def innovation(yi, yq, xi_p, xq_p):
    return 2 * yi - xi_p, 2 * yq - xq_p


def update(k, xi_p, xq_p, p_p, ei, eq):
    xi_n = sats(xi_p + rnd(k * ei, 16), 18)
    xq_n = sats(xq_p + rnd(k * eq, 16), 18)
    p_n = satu(p_p - rnd(k * p_p, 16), 20)
    return xi_n, xq_n, p_n


def link_terms(s, ei, eq, p_n, is_update):
    energy = rnd(ei * ei + eq * eq, 8)
    innov = energy - (s << 6) if is_update else 0
    return innov, p_n << 6


def accumulate(total, term, first):
    return term if first else sats(total + term, 32)


def slot(coef, noise, word, observation):
    coef_i, coef_q, magnitude, qnoise = coef
    xi, xq, p = word
    xi_p, xq_p, p_p = predict(coef_i, coef_q, magnitude, qnoise, xi, xq, p)
    yi, yq = observation if observation else (0, 0)
    s, k = gain(p_p, noise)
    ei, eq = innovation(yi, yq, xi_p, xq_p)
    if observation:
        xi_n, xq_n, p_n = update(k, xi_p, xq_p, p_p, ei, eq)
    else:
        xi_n, xq_n, p_n = xi_p, xq_p, p_p
    innov, var = link_terms(s, ei, eq, p_n, observation is not None)
    return (xi_n, xq_n, p_n), innov, var


# configuration registers

INIT_VAR = 0x030


def obs_noise(carrier):
    return 0x040 + 4 * carrier


def pilots(carrier):
    return 0x050 + 4 * carrier


def coef(k):
    return 0x100 + 16 * k


def mag(k):
    return 0x104 + 16 * k


def qnoise(k):
    return 0x108 + 16 * k


SHADOW = {INIT_VAR: 20}
SHADOW.update({obs_noise(c): 20 for c in range(CARRIERS)})
SHADOW.update({pilots(c): 14 for c in range(CARRIERS)})
SHADOW.update({coef(k): 32 for k in range(CLASSES)})
SHADOW.update({mag(k): 16 for k in range(CLASSES)})
SHADOW.update({qnoise(k): 20 for k in range(CLASSES)})


class Config:
    def __init__(self, registers=None):
        registers = registers or {}
        field = lambda address: registers.get(address, 0) & ((1 << SHADOW[address]) - 1)
        self.init_var = field(INIT_VAR)
        self.noise = [field(obs_noise(c)) for c in range(CARRIERS)]
        self.pilots = [field(pilots(c)) for c in range(CARRIERS)]
        self.classes = []
        for k in range(CLASSES):
            word = field(coef(k))
            self.classes.append((signed(word, 16), signed(word >> 16, 16), field(mag(k)), field(qnoise(k))))

    def pilot_link(self, link, symbol):
        return (self.pilots[link // 16] >> symbol) & 1 == 1


class Observation:
    def __init__(self, symbol, pilot, link, tap, i, q, segment, mode=IN_ORDER):
        self.symbol = symbol
        self.pilot = pilot
        self.link = link
        self.tap = tap
        self.i = i
        self.q = q
        self.segment = segment
        self.mode = mode
        self.seen = None
        self.index = None
        self.queued = None
        self.judged = None
        self.popped = None
        self.reset_stale = False
        self.race = False


# binding of an observation
BOUND = 0
WAITING = 1
STALE = 2

# judgement of a head against the pass
SAME = 0
OTHER = 1


def ahead(symbol, counter):
    return symbol < SYMBOLS and 1 <= (symbol - counter) % SYMBOLS <= 6


def first_binding(symbol, flags):
    done, counter = flags
    if not done >> symbol & 1:
        return BOUND
    return WAITING if ahead(symbol, counter) else STALE


def next_binding(state, symbol, flags):
    done, counter = flags
    symbol_done = done >> symbol & 1
    if state == BOUND and symbol_done:
        return STALE
    if state == WAITING:
        if not symbol_done:
            return BOUND
        if not ahead(symbol, counter):
            return STALE
    return state


ALL_DONE = (1 << 16) - 1


class Pass:
    def __init__(self, symbol, segment):
        self.symbol = symbol
        self.segment = segment
        self.started = False


class Core:
    def __init__(self, taps=32):
        if taps < 24 or taps > 40 or taps % 4:
            raise ValueError("taps must be 24 to 40 in steps of 4")
        self.taps = taps
        self.shadow = {}
        self.active = Config()
        self.configured = False
        self.sweep_due = True
        self.store = [None] * (LINKS * taps)
        self.symbol = RESET_SYMBOL
        self.counts = [0, 0, 0, 0]
        self.queue = deque()
        self.stream = None
        self.pending = None
        self.segment = 0
        self.wait_check = None
        self.offered = []
        self.last_in_order = None
        self.passes = 0
        self.estimates = []
        self.reports = []

        # Done flags and symbol counter, kept twice: with each held strobe taken as early as the stimulus lets the
        # testbench give it, and after the running pass has ended. The history has one entry per change.
        self.flags = [(ALL_DONE, RESET_SYMBOL), (ALL_DONE, RESET_SYMBOL)]
        self.history = [tuple(self.flags)]
        self.offer_from = (0, 0)
        self.next_strobe = None
        self.held_symbol = None
        self.early_mark = None

    def count(self, which):
        self.counts[which] = min(0xFFFF, self.counts[which] + 1)

    def advance(self, strb_slot):
        self.symbol = 0 if strb_slot else (self.symbol + 1) % SYMBOLS
        return self.symbol

    def sweep(self):
        self.store = [(0, 0, self.active.init_var, 0) for _ in range(LINKS * self.taps)]

    # done flags and the symbol counter

    def now(self):
        return len(self.history) - 1

    def mark(self):
        self.history.append(tuple(self.flags))
        return self.now()

    def strobe_flags(self, symbol, accepted, orders=(0, 1)):
        for order in orders:
            done, _ = self.flags[order]
            if accepted:
                done &= ~(1 << symbol)
            self.flags[order] = (done, symbol)
        return self.mark()

    def end_flags(self, symbol, held):
        for order in (0, 1):
            done, counter = self.flags[order]
            if held[order] != symbol:
                done |= 1 << symbol
            self.flags[order] = (done, counter)
        self.mark()

    # An observation is first offered when it is queued or when the one before it is transferred. That transfer
    # comes after the observation three places before it has left the block and no later than the first time the
    # one before it is judged. Every start in that window, in both orders of the held strobe, must give the same
    # judgement.
    def bind(self, obs, pass_symbol):
        if obs.reset_stale:
            return STALE
        now = self.now()
        before = self.offered[obs.index - 1].judged if obs.index >= 1 else None
        cleared = self.offered[obs.index - 3].popped if obs.index >= 3 else None
        outcomes = set()
        for order in (0, 1):
            first = obs.queued[order]
            low = first if cleared is None else max(first, cleared)
            high = first if before is None else max(first, before)
            for start in range(low, min(high, now) + 1):
                state = first_binding(obs.symbol, self.history[start][order])
                for t in range(start + 1, now + 1):
                    if state == STALE:
                        break
                    state = next_binding(state, obs.symbol, self.history[t][order])
                if state == BOUND and obs.symbol == pass_symbol:
                    outcomes.add(SAME)
                else:
                    outcomes.add(STALE if state == STALE else OTHER)
        if len(outcomes) > 1:
            raise StimulusError(f"observation {obs.index} (symbol {obs.symbol}, link {obs.link} tap {obs.tap}) is "
                                f"judged differently depending on when it was first offered")
        return outcomes.pop()

    def pop(self, state):
        obs = self.queue.popleft()
        obs.popped = self.now()
        early = state["early"]
        if early is not None and early["after"] is obs:
            self.take_early(early)

    def take_early(self, early):
        if early["mark"] is None:
            early["mark"] = self.strobe_flags(early["symbol"], early["accepted"], (0,))

    # resynchronization of one pilot slot against the queue head
    # None ends the wait for the rest of the pass, False leaves the slot predict-only

    def match(self, number, symbol, slot_index, state):
        while True:
            if not self.queue:
                state["dry"] = True
                return None
            head = self.queue[0]
            if head.seen is None:
                head.seen = number
                head.judged = self.now()
            state["last"] = slot_index
            tag = head.link * self.taps + head.tap
            if self.stream is not None and head.symbol == self.stream[0] and tag >= self.stream[1]:
                binding = STALE
            elif head.race:
                raise StimulusError(f"observation {head.index} came around a starved strobe as a continuation of the "
                                    f"stale stream, but the stream was closed before it was judged")
            else:
                binding = self.bind(head, symbol)
            if binding == STALE:
                self.pop(state)
                self.count(DROPPED)
                self.stream = (head.symbol, tag)
                continue
            self.stream = None
            if binding == OTHER:
                return None
            if tag < slot_index:
                self.pop(state)
                self.count(DROPPED)
                continue
            if tag > slot_index:
                self.count(SKIPPED)
                return False
            self.pop(state)
            return (head.i, head.q) if head.pilot else False

    # a strobe that ends this pass can be held from the moment the observation two places before the last one
    # listed ahead of it has left the block
    def run_pass(self, job, strobe=None, held=None):
        number = self.passes
        self.passes += 1
        cfg = self.active
        early = None
        if strobe is not None:
            symbol, accepted = strobe
            last = self.last_in_order
            after = self.offered[last.index - 2] if last is not None and last.index >= 2 else None
            early = {"symbol": symbol, "accepted": accepted, "after": after, "mark": None}
            if after is None or after.popped is not None:
                self.take_early(early)
        state = {"dry": False, "dry_slot": None, "last": -1, "ended": False, "early": early}
        estimates = []
        reports = []
        for link in range(LINKS):
            carrier = link // 16
            innov_sum = var_sum = 0
            for tap in range(self.taps):
                index = link * self.taps + tap
                observation = None
                if cfg.pilot_link(link, job.symbol) and not state["ended"]:
                    outcome = self.match(number, job.symbol, index, state)
                    if outcome is None:
                        if state["dry"]:
                            state["dry_slot"] = index
                        state["ended"] = True
                        self.count(WAITS_ENDED)
                    elif outcome:
                        observation = outcome
                xi, xq, p, cls = self.store[index]
                word, innov, var = slot(cfg.classes[cls], cfg.noise[carrier], (xi, xq, p), observation)
                self.store[index] = word + (cls,)
                estimates.append((number, link, tap, int(observation is not None)) + word)
                innov_sum = accumulate(innov_sum, innov, tap == 0)
                var_sum = accumulate(var_sum, var, tap == 0)
            reports.append((number, link, innov_sum, var_sum))
        if early is not None:
            self.take_early(early)
            self.early_mark = early["mark"]
            held = early["symbol"] if early["accepted"] else None
            self.end_flags(job.symbol, (held, None))
        else:
            self.end_flags(job.symbol, (held, held))
        seen = sum(1 for obs in self.offered if obs.segment == job.segment and obs.seen == number)
        return estimates, reports, state, seen

    # pass bookkeeping at the events that end the most recent pass

    def close(self, event, held=()):
        job = self.pending
        self.pending = None
        result = None
        if event in ("strobe", "burst", "commit_held"):
            self.wait_check = None
        if job is not None:
            strobe = self.next_strobe[:2] if event == "strobe" else None
            starved = event == "strobe" and self.next_strobe[2] > 0
            estimates, reports, state, seen = self.run_pass(job, strobe, self.held_symbol)
            if state["dry"] and event != "strobe" and not held:
                raise StimulusError(f"pass at symbol {job.symbol} waits for an observation that never comes ({event})")
            if state["dry"]:
                self.wait_check = (job.symbol, 3, self.stream)
            if starved and not state["dry"]:
                raise StimulusError("a strobe given on a starved pass needs a pass that waits for an observation")
            if event == "strobe" and not starved and not job.started and seen < 3:
                raise StimulusError("a strobe may overrun, because the pass before it is not known to have started")
            result = estimates, reports, state
        if event != "core_reset" and any(obs.mode == HELD for obs in self.queue):
            raise StimulusError(f"held observations meet a {event} before any core reset")
        unseen = [obs for obs in self.queue if obs.seen is None and (obs.mode == IN_ORDER or event == "end")]
        if unseen:
            raise StimulusError(f"{len(unseen)} observations are never taken before the {event}")
        return result

    def publish(self, result, limit=None):
        estimates, reports, _ = result
        if limit is not None:
            estimates = estimates[:limit]
            reports = [r for r in reports if (r[1] + 1) * self.taps <= limit]
        self.estimates.extend(estimates)
        self.reports.extend(reports)

    def request(self, symbol):
        if self.configured:
            self.segment += 1
            self.pending = Pass(symbol, self.segment)

    def require_pending(self, name):
        if self.pending is None:
            raise StimulusError(f"{name} needs a running pass")

    def require_predict_only(self, name):
        self.require_pending(name)
        if any(self.active.pilot_link(link, self.pending.symbol) for link in range(LINKS)):
            raise StimulusError(f"{name} must meet a predict-only pass")

    def write(self, address, data):
        if address not in SHADOW:
            raise StimulusError(f"WRITE to 0x{address:03x} is not a shadow register")
        self.shadow[address] = data & 0xFFFFFFFF

    def commit(self):
        self.active = Config(self.shadow)
        self.configured = True
        self.stream = None
        if self.sweep_due:
            self.sweep()
            self.sweep_due = False

    def class_access(self, link, tap):
        if not self.configured or link >= LINKS or tap >= self.taps:
            raise StimulusError("class access refused")
        return link * self.taps + tap

    # observations that the IFFT holds through the reset stay queued, and the one at the port is stale
    def core_reset(self, held=()):
        if self.queue:
            raise StimulusError("observations left in the block at a core reset")
        self.flags = [(ALL_DONE, RESET_SYMBOL), (ALL_DONE, RESET_SYMBOL)]
        now = self.mark()
        self.offer_from = (now, now)
        for n, obs in enumerate(held):
            obs.mode = KEPT
            obs.queued = (now, now)
            obs.reset_stale = n == 0
        self.queue.extend(held)
        self.stream = None
        self.active = Config()
        self.configured = False
        self.sweep_due = True
        self.symbol = RESET_SYMBOL
        self.counts = [0, 0, 0, 0]
        self.pending = None
        self.wait_check = None

    # stimulus interpreter

    def finish(self, event):
        result = self.close(event)
        if result:
            self.publish(result)
        now = self.now()
        self.offer_from = (now, now)

    def run(self, ops):
        reads = {}
        position = 0
        while position < len(ops):
            op = ops[position]
            kind = op[0]
            if kind == "write":
                self.write(op[1], op[2])
            elif kind == "commit":
                if self.pending is not None:
                    raise StimulusError("COMMIT while a pass may be held, SYNC first")
                self.commit()
            elif kind == "strobe":
                starve = op[3] if len(op) > 3 else 0
                symbol = 0 if op[1] else (self.symbol + 1) % SYMBOLS
                self.next_strobe = (symbol, self.configured, starve)
                self.early_mark = None
                self.finish(kind)
                self.advance(op[1])
                if op[2] != symbol:
                    raise StimulusError(f"strobe sets symbol {symbol}, stimulus expects {op[2]}")
                if self.early_mark is None:
                    now = self.strobe_flags(symbol, self.configured)
                    self.offer_from = (now, now)
                else:
                    self.offer_from = (self.early_mark, self.strobe_flags(symbol, self.configured, (1,)))
                self.request(symbol)
            elif kind == "obs":
                self.offer(*op[1:])
            elif kind in ("class_write", "class_read"):
                link, tap, value, running = op[1:]
                if running:
                    self.require_pending(kind)
                self.finish(kind)
                index = self.class_access(link, tap)
                xi, xq, p, cls = self.store[index]
                if kind == "class_write":
                    self.store[index] = (xi, xq, p, value)
                else:
                    reads[position] = cls
            elif kind == "init":
                self.finish(kind)
                if not self.configured:
                    raise StimulusError("INIT while unconfigured")
                self.sweep()
            elif kind == "sync" or kind == "end":
                self.finish(kind)
            elif kind == "counts":
                self.finish(kind)
                reads[position] = tuple(self.counts[:OVERRUN])
            elif kind == "burst":
                count, strb_slot = op[1], op[2]
                self.require_predict_only(kind)
                symbol = self.advance(strb_slot)
                queued = self.strobe_flags(symbol, self.configured)
                for _ in range(count - 1):
                    self.strobe_flags(self.advance(False), False)
                    self.count(OVERRUN)
                    queued = self.now()
                self.held_symbol = symbol
                self.finish(kind)
                self.held_symbol = None
                self.offer_from = (queued, queued)
                self.request(symbol)
            elif kind == "commit_held":
                count, strb_slot = op[1], op[2]
                self.require_predict_only(kind)
                writes = ops[position + 1:position + 1 + count]
                if len(writes) != count or any(w[0] != "write" for w in writes):
                    raise StimulusError("COMMIT_HELD must be followed by its WRITEs")
                symbol = self.advance(strb_slot)
                queued = self.strobe_flags(symbol, self.configured)
                self.held_symbol = symbol
                self.finish(kind)
                self.held_symbol = None
                for w in writes:
                    self.write(w[1], w[2])
                self.commit()
                self.offer_from = (queued, queued)
                self.request(symbol)
                position += count
            elif kind == "core_reset":
                limit = op[1]
                self.require_pending(kind)
                self.pending.started = True
                held = self.take_held()
                result = self.close(kind, held)
                state = result[2]
                if state["dry"]:
                    if limit != state["dry_slot"]:
                        raise StimulusError("reset point not at the slot that waits for the held observations")
                    if limit % self.taps < 4:
                        raise StimulusError("reset point too close to a link report")
                else:
                    if state["last"] >= limit - 24:
                        raise StimulusError("observations are still taken near the reset point")
                    if not 8 <= limit % self.taps <= self.taps - 8:
                        raise StimulusError("reset point too close to a link report")
                self.publish(result, limit)
                self.core_reset(held)
            elif kind == "reg_reset_cancel":
                self.require_pending(kind)
                self.pending.started = True
                self.class_access(op[1], op[2])
                self.shadow = {}
            else:
                raise StimulusError(f"unknown op {kind}")
            position += 1
        return reads

    def take_held(self):
        held = []
        while self.queue and self.queue[-1].mode == HELD:
            held.insert(0, self.queue.pop())
        if any(obs.mode == HELD for obs in self.queue):
            raise StimulusError("observations offered in order behind a held one")
        return held

    def offer(self, symbol, pilot, link, tap, i, q, mode=IN_ORDER):
        if symbol >= 16 or link >= LINKS or tap >= self.taps or not IN_ORDER <= mode <= HELD:
            raise StimulusError("observation field out of range")
        if self.pending is None and mode == LATE:
            raise StimulusError("a late observation needs a pass before it")
        # A continuation of the open stale stream is dropped whether the waiting pass or the next one judges it, so
        # it may race the starved strobe. It does not use up the window, because its drop lets one more in.
        race = False
        if self.wait_check and mode != LATE:
            waiting, left, chain = self.wait_check
            tag = link * self.taps + tap
            if symbol >= SYMBOLS:
                self.wait_check = (waiting, left, None)
            elif chain is not None and symbol == chain[0] and tag >= chain[1]:
                race = True
                self.wait_check = (waiting, left, (symbol, tag))
            else:
                if not 1 <= (symbol - waiting) % SYMBOLS <= 6:
                    raise StimulusError("observation could be taken by the waiting pass")
                if self.stream is not None and self.stream[0] == symbol:
                    raise StimulusError("observation could continue the stale stream of the waiting pass")
                self.wait_check = (waiting, left - 1, None) if left > 1 else None
        obs = Observation(symbol, pilot, link, tap, signed(i, 16), signed(q, 16), self.segment, mode)
        obs.race = race
        obs.index = len(self.offered)
        now = self.now()
        obs.queued = (now, now) if mode == LATE else self.offer_from
        if mode == IN_ORDER:
            self.last_in_order = obs
        self.queue.append(obs)
        self.offered.append(obs)


# self-test

def self_test():
    failures = []

    def check(name, condition):
        print(("ok   " if condition else "FAIL ") + name)
        if not condition:
            failures.append(name)

    # a stimulus that the model rejects leaves an empty core, so the checks on it fail
    def run_quietly(ops):
        core = Core()
        try:
            core.run(ops)
        except StimulusError as error:
            print(f"     stimulus rejected: {error}")
            return Core()
        return core

    check("seed[0] = 65281", SEED[0] == 65281)
    check("seed[127] = 32832", SEED[127] == 32832)
    check("seed table monotonic", all(SEED[k] > SEED[k + 1] for k in range(127)))

    check("rnd half up positive", rnd(1, 1) == 1 and rnd(3, 1) == 2 and rnd(16384, 15) == 1)
    check("rnd half up negative", rnd(-1, 1) == 0 and rnd(-3, 1) == -1 and rnd(-16384, 15) == 0)
    check("rnd below half", rnd(16383, 15) == 0 and rnd(-16385, 15) == -1)
    check("rnd zero shift", rnd(-5, 0) == -5 and rnd(7, 0) == 7)
    check("sats limits", sats(1 << 17, 18) == (1 << 17) - 1 and sats(-(1 << 17) - 1, 18) == -(1 << 17))
    check("sats inside", sats(-(1 << 17), 18) == -(1 << 17) and sats(12345, 18) == 12345)
    check("satu limits", satu(-1, 20) == 0 and satu(1 << 20, 20) == (1 << 20) - 1)

    check("s = 0 gives k = 0", gain(0, 0) == (0, 0))

    # 0.5 * (1.0, 0) with p 1.0, m 0.5, r 0.5, y 0.75, worked by hand
    xi_p, xq_p, p_p = predict(16384, 0, 16384, 0, 65536, 0, 1 << 18)
    check("hand case prediction", (xi_p, xq_p, p_p) == (32768, 0, 131072))
    check("hand case reciprocal", reciprocal(1 << 18) == (65535, 18))
    s, k = gain(p_p, 1 << 17)
    check("hand case gain", (s, k) == (1 << 18, 32768))
    ei, eq = innovation(24576, 0, xi_p, xq_p)
    check("hand case update", update(k, xi_p, xq_p, p_p, ei, eq) == (40960, 0, 65536))
    check("hand case link terms", link_terms(s, ei, eq, 65536, True) == (-15728640, 4194304))
    kept = slot((16384, 0, 16384, 0), 1 << 17, (65536, 0, 1 << 18), None)[0]
    check("predict-only slot keeps prediction", kept == (32768, 0, 131072))

    low = min(gain(p, 0)[1] for p in range(1, 1 << 20))
    check(f"k near 1 with r = 0 (lowest {low})", low >= (1 << 16) - 2 and gain((1 << 20) - 1, 0)[1] <= 1 << 16)

    worst = 0.0
    for mantissa in range(1 << 15, 1 << 16):
        r1, _ = reciprocal(mantissa << 5)
        worst = max(worst, abs(r1 * mantissa / 2.0 ** 31 - 1.0))
    check(f"reciprocal within 2^-14 of 1/m (worst {worst * 2 ** 14:.3f} * 2^-14)", worst <= 2.0 ** -14)

    top = link_terms((1 << 21) - 2, 0, 0, 0, True)[0]
    total = 0
    for tap in range(32):
        total = accumulate(total, top, tap == 0)
    check("innovation sum saturates low at 32 taps", total == -(1 << 31))
    big = link_terms(0, -196607, -196607, 0, True)[0]
    total = 0
    for tap in range(32):
        total = accumulate(total, big, tap == 0)
    check("innovation sum saturates high at 32 taps", total == (1 << 31) - 1)

    # one pass over carrier 0 with a missing, a duplicated, a swapped pair and no last observation
    tags = [(link, tap) for link in range(16) for tap in range(32)]
    tags.remove((0, 5))
    tags.insert(tags.index((0, 7)), (0, 7))
    n = tags.index((0, 9))
    tags[n], tags[n + 1] = tags[n + 1], tags[n]
    ops = [("write", pilots(0), 1), ("write", INIT_VAR, 1 << 18), ("commit",), ("strobe", 1, 0)]
    ops += [("obs", 0, 1, link, tap, 100, -100) for link, tap in tags[:-1]]
    ops += [("strobe", 0, 1), ("end",)]
    core = Core()
    core.run(ops)
    updated = {(e[1], e[2]) for e in core.estimates if e[0] == 0 and e[3]}
    check("resynchronization counters", core.counts == [2, 2, 1, 0])
    check("resynchronization slots", len(updated) == 509 and not {(0, 5), (0, 9), (15, 31)} & updated)

    stream = lambda symbol, value, mode=IN_ORDER: [("obs", symbol, 1, link, tap, value, 0, mode)
                                                   for link in range(16) for tap in range(32)]

    def strobes(first, last):
        return [op for symbol in range(first, last + 1) for op in (("strobe", int(symbol == 0), symbol), ("sync",))]

    def updated(core, number):
        return sum(e[3] for e in core.estimates if e[0] == number)

    # tap 30 of link 15 comes after tap 31, so it is bound to pass 2, stale when that pass ends and dropped at pass 11
    tail = stream(2, 20)
    tail[-2], tail[-1] = tail[-1], tail[-2][:7] + (KEPT,)
    ops = [("write", pilots(0), 0x0804), ("commit",)] + strobes(0, 1) + [("strobe", 0, 2)] + tail
    ops += strobes(3, 10) + [("strobe", 0, 11)] + stream(11, 110) + [("end",)]
    core = run_quietly(ops)
    check("observation bound to its pass is stale after it", core.counts == [1, 1, 0, 0] and updated(core, 2) == 511
          and updated(core, 11) == 512)

    # the repeats of the last observation: the first is stale, the second continues its stale stream
    ops = [("write", pilots(0), 0x0804), ("commit",)] + strobes(0, 1) + [("strobe", 0, 2)] + stream(2, 20)
    ops += [stream(2, 21, KEPT)[-1], stream(2, 22, KEPT)[-1]]
    ops += strobes(3, 10) + [("strobe", 0, 11)] + stream(11, 110) + [("end",)]
    core = run_quietly(ops)
    check("repeat continues the stale stream", core.counts == [2, 0, 0, 0] and updated(core, 11) == 512)

    # the stream of symbol 2 stops after one observation, and the next slot's stream is first offered after its strobe
    ops = [("write", pilots(0), 0x0004), ("commit",)] + strobes(0, 1) + [("strobe", 0, 2)] + stream(2, 20)[:1]
    ops += [("strobe", 0, 3, 300), ("sync",)] + strobes(4, 13) + strobes(0, 1) + [("strobe", 0, 2)]
    ops += stream(2, 30) + [("end",)]
    core = run_quietly(ops)
    check("stream after one that stopped taken whole", core.counts == [0, 0, 1, 0] and updated(core, 2) == 1
          and updated(core, 16) == 512)

    # a stream that the IFFT offers six symbols early waits at the port and is bound at its own strobe
    ops = [("write", pilots(0), 0x0041), ("commit",), ("strobe", 1, 0)] + stream(0, 20) + stream(6, 60, KEPT)
    ops += [("strobe", 0, 1), ("sync",)] + strobes(2, 5) + [("strobe", 0, 6), ("end",)]
    core = run_quietly(ops)
    check("early stream waits for its strobe", core.counts == [0, 0, 0, 0] and updated(core, 6) == 512)

    # seven symbols early it reads as stale before a held strobe and waiting after it
    ops = [("write", pilots(0), 0x0081), ("commit",), ("strobe", 1, 0)] + stream(0, 20) + stream(7, 70, KEPT)[:1]
    ops += [("strobe", 0, 1), ("end",)]
    core = Core()
    try:
        core.run(ops)
        refused = False
    except StimulusError:
        refused = True
    check("first offer that the held strobe decides refused", refused)

    # a reset with the rest of a stream held at the IFFT: the one at the port is stale and the rest continue its
    # stale stream, then a new stream of the same symbol from a lower tag closes it
    ops = [("write", pilots(0), 0x3FFF), ("write", INIT_VAR, 1 << 18), ("commit",), ("strobe", 1, 0)]
    ops += stream(0, 100)[:101] + [op[:7] + (HELD,) for op in stream(0, 200)[101:]]
    ops += [("core_reset", 101), ("commit",), ("strobe", 1, 0)] + stream(0, 300) + [("end",)]
    core = run_quietly(ops)
    fresh = run_quietly(ops[:4] + stream(0, 300) + [("end",)])
    check("held observations dropped after a core reset", core.counts == [411, 0, 0, 0] and updated(core, 1) == 512
          and [e[4:] for e in core.estimates[101:]] == [e[4:] for e in fresh.estimates])

    # a new stream from the tag of the one held through the reset continues its stale stream and is lost
    ops = [("write", pilots(0), 0x0001), ("commit",), ("strobe", 1, 0)] + stream(0, 100)[:101]
    ops += [stream(0, 200, HELD)[101], ("core_reset", 101), ("commit",), ("strobe", 1, 0)] + stream(0, 300)[101:]
    ops += [("strobe", 0, 1), ("end",)]
    core = run_quietly(ops)
    check("new stream at or after a dropped tag dropped", core.counts == [412, 0, 1, 0] and updated(core, 1) == 0)

    # stale copies of symbol 0 open a stream in pass 2, and symbol 0's stream right after the starved strobe that
    # ends pass 2's wait continues it, so it is dropped whole
    def race(copy_tap, after):
        copy = ("obs", 0, 1, 0, copy_tap, 5, -5)
        ops = [("write", pilots(0), 0x0005), ("commit",), ("strobe", 1, 0)] + stream(0, 20) + strobes(1, 1)
        return ops + [("strobe", 0, 2)] + stream(2, 30)[:3] + [copy] * 3 + after + [("end",)]

    def refused(ops):
        try:
            Core().run(ops)
        except StimulusError:
            return True
        return False

    core = run_quietly(race(0, [("strobe", 1, 0, 300)] + stream(0, 40) + [("strobe", 0, 1, 300)]))
    check("continuation around a starved strobe dropped", core.counts == [515, 0, 2, 0] and updated(core, 2) == 3
          and updated(core, 3) == 0)
    check("observation around a starved strobe that breaks the stream refused",
          refused(race(1, [("strobe", 1, 0, 300)] + stream(0, 40) + [("strobe", 0, 1, 300)])))

    # a commit closes the stream before the next pilot pass judges the kept continuation
    late_commit = [("strobe", 0, 3, 300), ("obs", 0, 1, 0, 0, 6, -6, KEPT), ("sync",), ("write", pilots(0), 0x0005),
                   ("commit",), ("strobe", 1, 0)]
    check("continuation judged after a commit refused", refused(race(0, late_commit)))

    print("SELF-TEST " + ("FAIL" if failures else "PASS"))
    return not failures


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        sys.exit(0 if self_test() else 1)
    parser.print_help()
