"""Figures of the burst port pause probe, from the logs of runs/doc_2_probe.sh."""

import collections
import glob
import os
import re
import sys


def fields(line):
    words = line.split()
    values = {}
    index = 1
    if words[1].lstrip("-").isdigit():
        values["trial"] = int(words[1])
        index = 2
    while index + 1 < len(words):
        key = words[index]
        if key == "gaps":
            values["gaps"] = {int(word): int(gap) for word, gap in
                              (item.split(":") for item in words[index + 1:])}
            break
        if key == "worst_read":
            values["worst_read"] = tuple(int(word) for word in words[index + 1:index + 4])
            index += 4
            continue
        if key == "waits" or key == "holds":
            index += 1
            continue
        try:
            values[key] = int(words[index + 1])
        except ValueError:
            values[key] = words[index + 1]
        index += 2
    return values


def read(path, kind):
    with open(path) as log:
        return [fields(line) for line in log if line.startswith(kind + " ")]


def segments(path):
    return {(item["trial"], item["channel"], item["number"]): item
            for item in read(path, "SEGMENT") if item["kind"] == "measure"}


def compare(plain, masked, keep=lambda key: True):
    added = collections.Counter()
    worst = (0, None)
    for key, item in plain.items():
        if not keep(key):
            continue
        other = masked[key]
        words = set(item["gaps"]) | set(other["gaps"])
        for word in words:
            change = item["gaps"].get(word, 0) - other["gaps"].get(word, 0)
            if change != 0:
                added[change] += 1
            if change > worst[0]:
                worst = (change, (key, word, item["gaps"].get(word, 0), other["gaps"].get(word, 0),
                                  item["bank_blocked"], item["run"]))
    return added, worst


def bank(build):
    print("Builders and the ingress on one bank (bank writes masked in the second run of each seed)")
    total = collections.Counter()
    worst = (0, None)
    count = 0
    blocked = 0
    run_worst = 0
    by_channels = collections.defaultdict(int)
    for path in sorted(glob.glob(os.path.join(build, "bank_[0-9].log"))):
        masked_path = path.replace(".log", "_masked.log")
        hashes = [item["host_hash"] for item in read(path, "TRIAL")]
        masked_hashes = [item["host_hash"] for item in read(masked_path, "TRIAL")]
        plain = segments(path)
        masked = segments(masked_path)
        print(f"  {os.path.basename(path)}: {len(plain)} segments, host accepts equal in both runs: "
              f"{hashes == masked_hashes}, same segments: {plain.keys() == masked.keys()}")
        added, seed_worst = compare(plain, masked)
        trials = {item["trial"]: item for item in read(path, "TRIAL")}
        for channels in (1, 4):
            _, channel_worst = compare(plain, masked, lambda key: trials[key[0]]["channels"] == channels)
            by_channels[channels] = max(by_channels[channels], channel_worst[0])
        total.update(added)
        count += len(plain)
        blocked += sum(1 for item in plain.values() if item["bank_blocked"] > 0)
        run_worst = max(run_worst, max(item["run"] for item in plain.values()))
        if seed_worst[0] > worst[0]:
            worst = seed_worst
    print(f"  segments {count}, with a bank read held by an ingress write {blocked}, "
          f"longest run of held cycles on one read {run_worst}")
    print(f"  pause change per word against the masked run, cycles: count {dict(sorted(total.items()))}")
    print(f"  worst added {worst[0]}: {worst[1]}")
    print(f"  worst added by channels active: {dict(by_channels)}")


def burst(build):
    print("One-cell frames back to back across the first payload read (bank writes masked in the second run)")
    plain = segments(os.path.join(build, "burst.log"))
    masked = segments(os.path.join(build, "burst_masked.log"))
    hashes = [item["host_hash"] for item in read(os.path.join(build, "burst.log"), "TRIAL")]
    masked_hashes = [item["host_hash"] for item in read(os.path.join(build, "burst_masked.log"), "TRIAL")]
    trials = {item["trial"]: item for item in read(os.path.join(build, "burst.log"), "TRIAL")}
    added, worst = compare(plain, masked)
    by_frames = collections.defaultdict(int)
    for key, item in plain.items():
        change = item["payload_pause"] - masked[key]["payload_pause"]
        frames = trials[key[0]]["frames"]
        by_frames[frames] = max(by_frames[frames], change)
    print(f"  {len(plain)} segments, host accepts equal in both runs: {hashes == masked_hashes}, "
          f"longest run of held cycles on one read {max(item['run'] for item in plain.values())}")
    print(f"  longest addition to the first payload pause by number of frames: {dict(sorted(by_frames.items()))}")
    print(f"  pause change per word, cycles: count {dict(sorted(added.items()))}, worst added {worst[0]}: {worst[1]}")


def port_a(build):
    print("Descriptor reads on link RAM port A, one channel active, bank writes masked")
    by_wait = collections.defaultdict(collections.Counter)
    worst_read = collections.Counter()
    for path in sorted(glob.glob(os.path.join(build, "bank_[0-9]_masked.log"))):
        trials = {item["trial"]: item for item in read(path, "TRIAL")}
        for item in segments(path).values():
            if trials[item["trial"]]["channels"] != 1 or item["payload_pause"] < 0:
                continue
            by_wait[item["first_desc_wait"]][item["payload_pause"]] += 1
            worst_read[item["worst_read"]] += 1
    for wait in sorted(by_wait):
        print(f"  first descriptor read waited {wait}: pause before the first payload word "
              f"{dict(sorted(by_wait[wait].items()))}")
    print("  longest wait of one read (cycles, of which walk, of which prefetch): "
          f"{dict(sorted(worst_read.items()))}")


def link(build):
    print("Link RAM read and write of one address (holds masked in the second run)")
    plain = {item["trial"]: item for item in read(os.path.join(build, "link.log"), "LINK")}
    masked = {item["trial"]: item for item in read(os.path.join(build, "link_masked.log"), "LINK")}
    plain_segments = {key[0]: item for key, item in segments(os.path.join(build, "link.log")).items()}
    masked_segments = {key[0]: item for key, item in segments(os.path.join(build, "link_masked.log")).items()}
    held = 0
    changes = collections.Counter()
    for trial, item in sorted(plain.items()):
        segment = plain_segments[trial]
        other = masked_segments[trial]
        if segment["desc"] == 0 and segment["walk"] == 0:
            continue
        held += 1
        change = (segment["payload_pause"] - other["payload_pause"],
                  segment["worst_gap"] - other["worst_gap"],
                  item["walk_end"] - masked[trial]["walk_end"],
                  item["idle"] - masked[trial]["idle"])
        changes[change] += 1
        print(f"  trial {trial}: length {item['length']} cut {item['cut']} room {item['room']} "
              f"append {item['append']}, holds desc {segment['desc']} walk {segment['walk']}, "
              f"pause {segment['payload_pause']} against {other['payload_pause']}, "
              f"walk end {item['walk_end']} against {masked[trial]['walk_end']}, "
              f"idle {item['idle']} against {masked[trial]['idle']}")
    print(f"  {len(plain)} cases, {held} with a held read; changes (pause, worst gap, walk end, idle): "
          f"{dict(changes)}")


def boundary(build):
    print("Continuation at a segment boundary, no contention")
    cases = read(os.path.join(build, "boundary.log"), "BOUNDARY")
    appended = [item for item in cases if item["first_claim"] == item["a_bytes"]
                and item["continue_bytes"] == item["b_bytes"] and item["append"] < 0]
    valid = [item for item in appended if item["port_a_waits"] == 0 and item["bank_blocked"] == 0]
    print(f"  {len(cases)} cases, {len(appended)} with frame B appended between the first claim and the "
          f"continuation request, {len(valid)} of them with no wait on link RAM port A or a bank")
    contended = [item["drop"] - 0 for item in appended if item not in valid]
    if contended:
        print(f"  drops with a wait on port A or a bank: {min(contended)} to {max(contended)}")
    groups = collections.defaultdict(list)
    for item in valid:
        groups["64 bytes or more" if item["a_bytes"] >= 64 else
               "8 to 63 bytes" if item["a_bytes"] >= 8 else "under 8 bytes"].append(item)
    for name, items in groups.items():
        drops = [item["drop"] for item in items]
        print(f"  frame A part {name}: {len(items)} cases, drop {min(drops)} to {max(drops)}, "
              f"later gaps up to {max(item['after'] for item in items)}")
    answers = collections.Counter(item["answer"] for item in valid)
    print(f"  continuation answered after (cycles from the request): {dict(sorted(answers.items()))}")
    by_part = collections.defaultdict(set)
    for item in valid:
        by_part[item["a_bytes"]].add(item["drop"])
    ranges = []
    for part in sorted(by_part):
        ranges.append(f"{part}:{min(by_part[part])}-{max(by_part[part])}")
    print("  drop by part of frame A in the segment: " + " ".join(ranges))


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "/var/cache/usmac/docprobe"
    bank(build)
    burst(build)
    port_a(build)
    link(build)
    boundary(build)


main()
