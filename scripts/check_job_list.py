#!/usr/bin/env python3
"""Checks the engine's frame job list against the memories and the pipeline."""

import argparse
import itertools
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVEL = (1, 2, 2, 3, 3, 3, 3)
SAMPLES_PER_FRAME = (4, 2, 2, 1, 1, 1, 1)
MASK_OUTPUTS_PER_FRAME = (2, 1, 1, 1, 1, 1, 1)
MASK_WORDS = 8
LATENCY_LIMIT = 11
FRAMES = 90


class Failure(list):
    def add(self, text):
        if len(self) < 40:
            self.append(text)


HALVES = {"u_bank0": "first-half banks", "u_bank1": "first-half banks",
          "u_bank2": "second-half banks", "u_bank3": "second-half banks"}


def tag_name(tag):
    if tag is None:
        return "zero"
    return "%s[%d] of splitter %d" % ({"x": "x", "y": "ya/yc"}[tag[0]], tag[2], tag[1])


def job_name(job):
    return "%s output %d of splitter %d" % (job[0], job[2], job[1])


# Job list

def read_package(path):
    text = re.sub(r"//.*", "", Path(path).read_text())
    values = {}
    for name, body in re.findall(r"localparam\s+int\s+(\w+)(?:\s*\[\w+\])?\s*=\s*([^;]+);", text):
        body = body.strip()
        if body.startswith("'{"):
            values[name] = [int(v) for v in body[2:-1].split(",")]
        else:
            values[name] = int(body)
    return values


def job_list(values, lanes):
    suffix = "_%d" % lanes
    get = lambda name: values[name + suffix] if name + suffix in values else values[name]
    return {
        "lanes": lanes,
        "frame": get("FRAME"),
        "model_reads": get("MODEL_READS"),
        "mask_reads": get("MASK_READS"),
        "gap": get("FRAME_GAP"),
        "model": list(zip(values["MODEL_SPLITTER"], get("MODEL_START"))),
        "mask": list(zip(values["MASK_SPLITTER"], get("MASK_START"))),
        "input_write": get("INPUT_WRITE"),
        "mask_copy_read": get("MASK_COPY_READ"),
        "mask_copy_write": get("MASK_COPY_WRITE"),
        "copy_write": get("COPY_WRITE"),
        "ya_write": get("YA_WRITE"),
        "high_read": get("HIGH_READ"),
        "low_write": get("LOW_WRITE"),
        "high_write": get("HIGH_WRITE"),
        "ring_blocks": get("RING_BLOCKS"),
    }


def with_samples(jobs):
    """Sample offset inside the frame of each job, in list order per splitter, as the counters give it."""
    seen = {}
    result = []
    for splitter, start in jobs:
        result.append((splitter, seen.get(splitter, 0), start))
        seen[splitter] = seen.get(splitter, 0) + 1
    return result


# Accesses of one job

def model_taps(lanes, step):
    """First-half and second-half taps that a model job reads in its read cycle step."""
    if lanes == 8:
        if step == 0:
            return [14, 15], [16]
        pair = step - 1
        return [2 * pair, 2 * pair + 1], [30 - 2 * pair, 29 - 2 * pair]
    pair, odd = divmod(step, 2)
    if pair == 0:
        return ([15], []) if odd else ([14], [16])
    pair -= 1
    return ([2 * pair + 1], [29 - 2 * pair]) if odd else ([2 * pair], [30 - 2 * pair])


def mask_taps(lanes, step):
    """u_mask0 and u_mask1 taps that a masking job reads in its read cycle step."""
    index = step if lanes == 8 else step // 2
    if index == 0:
        return [], [6]
    j = 6 - index
    return [j], [12 - j]


def ring(splitter, sample, L, blocks):
    block = sample // L
    return block % 2, 2 * blocks * splitter + 4 * ((block % blocks) // 2) + sample % L


def sample_tag(splitter, sample):
    return ("x", splitter, sample) if sample >= 0 else None


def line_tag(splitter, sample):
    return ("y", splitter, sample) if sample >= 0 else None


def frame_accesses(jobs, frame, start, tree):
    """Accesses of one frame: (cycle, macro, word, 'r' or 'w', tag, job)."""
    lanes = jobs["lanes"]
    blocks = jobs["ring_blocks"]
    events = []
    for splitter, offset, first in with_samples(jobs["model"]):
        data_frame = frame - (LEVEL[splitter] - 1)
        if data_frame < 0:
            continue
        L = tree[splitter]
        n = SAMPLES_PER_FRAME[splitter] * data_frame + offset
        t = start + first
        name = ("model", splitter, n)
        if splitter == 0:
            bank, word = ring(0, n, L, blocks)
            events.append((t + jobs["input_write"], "u_bank%d" % bank, word, "w", sample_tag(0, n), name))
        for step in range(jobs["model_reads"]):
            first_half, second_half = model_taps(lanes, step)
            for k in first_half + second_half:
                bank, word = ring(splitter, n - k * L, L, blocks)
                macro = "u_bank%d" % (bank if k in first_half else bank + 2)
                events.append((t + step, macro, word, "r", sample_tag(splitter, n - k * L), name))
            events.append((t + step, "u_coef0", None, "r", None, name))
        bank, word = ring(splitter, n - 15 * L, L, blocks)
        events.append((t + jobs["copy_write"], "u_bank%d" % (bank + 2), word, "w", sample_tag(splitter, n - 15 * L), name))
        word = MASK_WORDS * splitter + (n - 6) % MASK_WORDS
        events.append((t + jobs["mask_copy_read"], "u_mask0", word, "r", line_tag(splitter, n - 6), name))
        events.append((t + jobs["mask_copy_write"], "u_mask1", word, "w", line_tag(splitter, n - 6), name))
        word = MASK_WORDS * splitter + n % MASK_WORDS
        events.append((t + jobs["ya_write"], "u_mask0", word, "w", line_tag(splitter, n), name))
    for splitter, offset, first in with_samples(jobs["mask"]):
        data_frame = frame - (LEVEL[splitter] - 1)
        if data_frame < 0:
            continue
        L = tree[splitter]
        step_size = 2 if LEVEL[splitter] < 3 else 1
        n = SAMPLES_PER_FRAME[splitter] * data_frame + step_size * offset
        t = start + first
        name = ("masking", splitter, n)
        for step in range(jobs["mask_reads"]):
            first_line, second_line = mask_taps(lanes, step)
            for j in first_line:
                events.append((t + step, "u_mask0", MASK_WORDS * splitter + (n - j) % MASK_WORDS, "r", line_tag(splitter, n - j), name))
            for j in second_line:
                events.append((t + step, "u_mask1", MASK_WORDS * splitter + (n - j) % MASK_WORDS, "r", line_tag(splitter, n - j), name))
            events.append((t + step, "u_coef1", None, "r", None, name))
        D = 15 * L + 6
        bank, word = ring(splitter, n - D, L, blocks)
        events.append((t + jobs["high_read"], "u_bank%d" % (bank + 2), word, "r", sample_tag(splitter, n - D), name))
        if LEVEL[splitter] < 3:
            for when, child in ((jobs["low_write"], 2 * splitter + 1), (jobs["high_write"], 2 * splitter + 2)):
                bank, word = ring(child, n // 2, tree[child], blocks)
                events.append((t + when, "u_bank%d" % bank, word, "w", sample_tag(child, n // 2), name))
    return events


# Rules on the list itself

def check_shape(jobs, failure):
    lanes = jobs["lanes"]
    label = "LANES = %d:" % lanes
    if jobs["frame"] != 1024 // lanes:
        failure.add("%s frame is %d cycles, must be %d for one input every %d cycles"
                    % (label, jobs["frame"], 1024 // lanes, 256 // lanes))
    if 2 * jobs["ring_blocks"] * 7 > 256 or jobs["ring_blocks"] % 2:
        failure.add("%s rings of %d blocks do not fit the banks" % (label, jobs["ring_blocks"]))
    if jobs["model_reads"] != 64 // lanes or jobs["mask_reads"] != 56 // lanes:
        failure.add("%s read cycles per job do not match the lane count" % label)
    for kind, expected in (("model", SAMPLES_PER_FRAME), ("mask", MASK_OUTPUTS_PER_FRAME)):
        count = [0] * 7
        for splitter, _ in jobs[kind]:
            count[splitter] += 1
        if tuple(count) != expected:
            failure.add("%s %s jobs per splitter are %s, must be %s" % (label, kind, count, list(expected)))
    for splitter, start in jobs["model"] + jobs["mask"]:
        if not 1 <= start < jobs["frame"]:
            failure.add("%s job of splitter %d starts at %d, outside the frame" % (label, splitter, start))
    for splitter, start in jobs["model"]:
        if splitter == 0 and start + jobs["input_write"] < 1:
            failure.add("%s input write of the job at %d comes before the frame" % (label, start))

    # one job of each group at a time, so that the accumulators and job registers are free
    model = sorted(start for _, start in jobs["model"])
    for a, b in zip(model, model[1:]):
        if b - a < jobs["model_reads"] + 1:
            failure.add("%s model jobs at %d and %d overlap" % (label, a, b))
    mask = sorted(start for _, start in jobs["mask"])
    for a, b in zip(mask, mask[1:]):
        if b - a < jobs["mask_reads"]:
            failure.add("%s masking jobs at %d and %d overlap" % (label, a, b))

    # pipeline latencies
    last = jobs["mask_reads"] - 1
    rules = (
        (jobs["copy_write"] >= jobs["model_reads"], "the centre copy is written before its read has left the pipeline"),
        (jobs["mask_copy_write"] >= jobs["mask_copy_read"] + 3, "the masking centre copy is written before it is read"),
        (jobs["ya_write"] >= jobs["model_reads"] + 7, "ya and yc are written before they are rounded"),
        (jobs["low_write"] >= last + 8, "the low band is written before it is rounded"),
        (jobs["high_write"] == jobs["low_write"] + 1, "the high band must follow the low band by one cycle"),
        (0 <= jobs["high_read"] <= last + 2, "the delayed input for the high band arrives after the subtraction"),
        (jobs["high_write"] - max(last, jobs["high_read"]) <= LATENCY_LIMIT,
         "%d cycles from the last delay read to the child's bank, more than %d"
         % (jobs["high_write"] - max(last, jobs["high_read"]), LATENCY_LIMIT)),
    )
    for ok, text in rules:
        if not ok:
            failure.add("%s %s" % (label, text))

    # the delayed input stays in its register until the subtraction
    reads = sorted(start + jobs["high_read"] for _, start in jobs["mask"])
    reads.append(reads[0] + jobs["frame"])
    for _, start in jobs["mask"]:
        read = start + jobs["high_read"]
        following = min(r for r in reads if r > read)
        if following + 2 <= start + last + 5:
            failure.add("%s delayed input of the masking job at %d is overwritten before its subtraction" % (label, start))

    # channel samples leave in TDEST order
    order = [splitter for splitter, start in sorted(jobs["mask"], key=lambda job: job[1]) if LEVEL[splitter] == 3]
    if order != sorted(order):
        failure.add("%s level-three masking jobs are not in splitter order, so TDEST would leave out of order" % label)


def check_slots(jobs, failure):
    """Every macro is used once per cycle, frames back to back, for any choice of L."""
    label = "LANES = %d:" % jobs["lanes"]
    frame = jobs["frame"]
    events = frame_accesses(jobs, 2, 0, (2,) * 7)
    busy = {}
    for cycle, macro, _, _, _, name in events:
        resource = HALVES.get(macro, macro)
        key = (resource, cycle % frame)
        if key in busy and busy[key] != name:
            failure.add("%s %s is used by %s and %s in cycle %d" % (label, resource, job_name(busy[key]), job_name(name), cycle % frame))
        busy[key] = name
    latest = max(event[0] for event in events)
    earliest = min(event[0] for event in events)
    if latest - frame >= jobs["gap"] + earliest:
        failure.add("%s the frame tail reaches cycle %d, past a frame started after the gap" % (label, latest))
    free = {}
    for macro in ("u_coef0", "u_coef1"):
        free[macro] = frame - len({event[0] % frame for event in events if event[1] == macro})
        if free[macro] == 0:
            failure.add("%s %s has no free cycle for the register port" % (label, macro))
    return free


# Data through the rings

def check_data(jobs, tree, gaps, failure):
    label = "LANES = %d, L = %s:" % (jobs["lanes"], "".join(map(str, tree)))
    events = []
    start = 0
    for frame in range(FRAMES):
        events += frame_accesses(jobs, frame, start, tree)
        start += jobs["frame"] + gaps[frame % len(gaps)]
    events.sort(key=lambda event: event[0])
    memory = {}
    busy = {}
    errors = 0
    for cycle, macro, word, kind, tag, name in events:
        if (cycle, macro) in busy:
            failure.add("%s %s is used by %s and %s in cycle %d" % (label, macro, job_name(busy[(cycle, macro)]), job_name(name), cycle))
            errors += 1
        busy[(cycle, macro)] = name
        if word is None:
            continue
        if kind == "w":
            memory[(macro, word)] = tag
        elif memory.get((macro, word)) != tag:
            failure.add("%s %s reads %s word %d in cycle %d and finds %s instead of %s"
                        % (label, job_name(name), macro, word, cycle, tag_name(memory.get((macro, word))), tag_name(tag)))
            errors += 1
        if errors > 3:
            return


def check_masking_order(jobs, failure):
    """A masking output must be read out before its model runs two samples ahead."""
    label = "LANES = %d:" % jobs["lanes"]
    events = frame_accesses(jobs, 3, 0, (2,) * 7) + frame_accesses(jobs, 4, jobs["frame"], (2,) * 7)
    for splitter in range(7):
        reads = {}
        writes = {}
        for cycle, macro, _, kind, _, (job, owner, n) in events:
            if owner != splitter:
                continue
            if job == "masking" and macro.startswith("u_mask"):
                reads[n] = max(reads.get(n, cycle), cycle)
            if job == "model" and macro.startswith("u_mask") and kind == "w":
                writes[n] = min(writes.get(n, cycle), cycle)
        for n, last_read in reads.items():
            if n + 2 in writes and writes[n + 2] <= last_read:
                failure.add("%s masking output %d of splitter %d reads after model output %d writes the line"
                            % (label, n, splitter, n + 2))


def tree_choices():
    rng = random.Random(1)
    choices = set()
    for first, second, third in itertools.product((2, 3, 4), repeat=3):
        choices.add((first, second, second, third, third, third, third))
    for splitter in range(7):
        for L in (2, 3, 4):
            tree = [rng.choice((2, 3, 4)) for _ in range(7)]
            tree[splitter] = L
            choices.add(tuple(tree))
    return sorted(choices)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("package", nargs="?", default=str(ROOT / "rtl" / "chn_job_pkg.sv"),
                        help="SystemVerilog package that holds the job list")
    args = parser.parse_args()

    values = read_package(args.package)
    failure = Failure()
    for lanes in (8, 4):
        jobs = job_list(values, lanes)
        before = len(failure)
        check_shape(jobs, failure)
        free = check_slots(jobs, failure)
        check_masking_order(jobs, failure)
        trees = tree_choices()
        for tree in trees:
            for gaps in ((0,), (0, jobs["gap"], 0, 0, jobs["gap"] + 13, 0, 3 * jobs["frame"])):
                check_data(jobs, tree, gaps, failure)
        status = "ok" if len(failure) == before else "FAILED"
        print("LANES = %d: frame %d cycles, %d model and %d masking jobs, %d trees, "
              "free coefficient cycles %d and %d per frame: %s"
              % (lanes, jobs["frame"], len(jobs["model"]), len(jobs["mask"]), len(trees),
                 free["u_coef0"], free["u_coef1"], status))

    for line in failure:
        print("error: " + line, file=sys.stderr)
    if failure:
        print("job list check FAILED (%s)" % args.package, file=sys.stderr)
        return 1
    print("job list check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
