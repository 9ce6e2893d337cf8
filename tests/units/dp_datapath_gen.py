#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import kct_model as model

CLASSES = 8
CARRIERS = 4
END = (1 << 32) - 1


def unsigned(value, width):
    return value & ((1 << width) - 1)


def pack(fields):
    value = 0
    for field, width in fields:
        value = (value << width) | unsigned(field, width)
    return value


def config_word(classes, noise):
    fields = []
    for ai, aq, magnitude, qnoise in reversed(classes):
        fields += [(aq, 16), (ai, 16), (magnitude, 16), (qnoise, 20)]
    fields += [(noise[c], 20) for c in reversed(range(CARRIERS))]
    fields += [(0, 14)] * CARRIERS + [(0, 20)]
    return pack(fields)


def pick(rng, low, high, edges):
    if rng.random() < 0.25:
        return rng.choice(edges)
    return rng.randint(low, high)


def random_class(rng):
    ai = pick(rng, -32768, 32767, [-32768, 32767, 0, -1, 1, 32000])
    aq = pick(rng, -32768, 32767, [-32768, 32767, 0, -1, 1])
    magnitude = pick(rng, 0, 65535, [0, 65535, 32768, 65000])
    qnoise = pick(rng, 0, (1 << 20) - 1, [0, 1, (1 << 20) - 1, 1 << 10])
    return [ai, aq, magnitude, qnoise]


def random_config(rng):
    classes = [random_class(rng) for _ in range(CLASSES)]
    noise = [pick(rng, 0, (1 << 20) - 1, [0, 1, (1 << 20) - 1, 300]) for _ in range(CARRIERS)]
    return classes, noise


class Writer:
    def __init__(self, taps, rng):
        self.taps = taps
        self.rng = rng
        self.count = 0
        self.sums = [0, 0]
        self.stimuli = []
        self.expected = []
        self.reports = []

    def slot(self, classes, noise, word, observation, update, gap=None):
        rng = self.rng
        link = (self.count // self.taps) % 64
        tap = self.count % self.taps
        self.count += 1
        if gap is None:
            gap = 0 if rng.random() < 0.85 else rng.randint(1, 3)
        xi, xq, p, number = word
        yi, yq = observation
        ai, aq, magnitude, qnoise = classes[number]
        r = noise[link // 16]

        xi_p, xq_p, p_p = model.predict(ai, aq, magnitude, qnoise, xi, xq, p)
        s, k = model.gain(p_p, r)
        ei, eq = model.innovation(yi, yq, xi_p, xq_p)
        energy = model.rnd(ei * ei + eq * eq, 8)
        if update:
            xi_n, xq_n, p_n = model.update(k, xi_p, xq_p, p_p, ei, eq)
        else:
            xi_n, xq_n, p_n = xi_p, xq_p, p_p
        innov, var = model.link_terms(s, ei, eq, p_n, update)
        self.sums[0] = model.accumulate(self.sums[0], innov, tap == 0)
        self.sums[1] = model.accumulate(self.sums[1], var, tap == 0)
        if tap == self.taps - 1:
            self.reports.append(pack([(link, 32), (self.sums[0], 32), (self.sums[1], 32)]))

        packed_word = pack([(0, 5), (number, 3), (p, 20), (xq, 18), (xi, 18)])
        self.stimuli.append(pack([(gap, 32), (link, 32), (tap, 32), (int(update), 32), (yi, 32), (yq, 32),
                                  (packed_word, 64), (config_word(classes, noise), 704)]))
        self.expected.append(pack([(link, 32), (tap, 32), (int(update), 32), (number, 32), (yi, 32), (yq, 32),
                                   (xi_p, 32), (xq_p, 32), (p_p, 32), (r, 32), (s, 32), (ei, 32), (eq, 32),
                                   (energy, 32), (k, 32), (xi_n, 32), (xq_n, 32), (p_n, 32), (innov, 32)]))

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        files = [("stim.hex", self.stimuli, 960), ("expect.hex", self.expected, 608), ("report.hex", self.reports, 96)]
        for name, words, width in files:
            with open(os.path.join(folder, name), "w") as handle:
                for word in words + [(1 << width) - 1]:
                    handle.write(f"{word:0{width // 4}x}\n")


def random_word(rng):
    xi = pick(rng, -(1 << 17), (1 << 17) - 1, [-(1 << 17), (1 << 17) - 1, 0])
    xq = pick(rng, -(1 << 17), (1 << 17) - 1, [-(1 << 17), (1 << 17) - 1, 0])
    p = pick(rng, 0, (1 << 20) - 1, [0, (1 << 20) - 1, 1])
    return xi, xq, p, rng.randrange(CLASSES)


def random_observation(rng):
    return (pick(rng, -32768, 32767, [-32768, 32767, 0]), pick(rng, -32768, 32767, [-32768, 32767, 0]))


def random_links(writer, rng, links):
    for _ in range(links):
        classes, noise = random_config(rng)
        for _ in range(writer.taps):
            writer.slot(classes, noise, random_word(rng), random_observation(rng), rng.random() < 0.6)


def gain_sweep(writer, rng, values):
    # M = 0 makes p_p equal Qn, so p_p and R set S directly
    for s in values:
        classes, noise = random_config(rng)
        number = rng.randrange(CLASSES)
        carrier = (writer.count // writer.taps) % 64 // 16
        p_p = rng.randint(max(0, s - (1 << 20) + 1), min(s, (1 << 20) - 1))
        if rng.random() < 0.1:
            p_p = min(s, (1 << 20) - 1)
        classes[number][2] = 0
        classes[number][3] = p_p
        noise[carrier] = s - p_p
        xi, xq, p, _ = random_word(rng)
        writer.slot(classes, noise, (xi, xq, p, number), random_observation(rng), rng.random() < 0.5)


def extreme_links(writer, rng, links):
    # innovation sums driven to either limit, variance sums near their top
    for index in range(links):
        classes, noise = random_config(rng)
        high = index % 2 == 0
        classes[0] = [-32768, -32768, 65535, (1 << 20) - 1]
        noise = [0 if high else (1 << 20) - 1] * CARRIERS
        for _ in range(writer.taps):
            if high:
                word = ((1 << 17) - 1, -(1 << 17), rng.randint(0, (1 << 20) - 1), 0)
                observation = (32767, 32767)
            else:
                word = (0, 0, (1 << 20) - 1, 0)
                observation = (0, 0)
            writer.slot(classes, noise, word, observation, True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--taps", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--full", action="store_true", help="every mantissa of S")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    writer = Writer(arguments.taps, rng)

    random_links(writer, rng, 48)
    extreme_links(writer, rng, 8)
    small = [0, 1, 2, 3] + [rng.randint(1 << b, (2 << b) - 1) for b in range(21) for _ in range(12)]
    gain_sweep(writer, rng, small)
    if arguments.full:
        mantissas = [(m << 5) | rng.randrange(32) for m in range(1 << 15, 1 << 16)]
    else:
        mantissas = [(rng.randrange(1 << 15, 1 << 16) << 5) | rng.randrange(32) for _ in range(2048)]
    gain_sweep(writer, rng, [min(s, (1 << 21) - 2) for s in mantissas])
    random_links(writer, rng, 16)
    writer.write(arguments.folder)
    print(f"{len(writer.stimuli)} slots, {len(writer.reports)} reports")


if __name__ == "__main__":
    main()
