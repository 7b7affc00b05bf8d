"""Scene of a bench run"""

import argparse
import collections
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import afbin_model  # noqa: E402
import gen_vectors  # noqa: E402

VIEWPORTS = afbin_model.NUM_VIEWPORTS


def log(message):
    print(f"scene: {message}", flush=True)


# Count appends and chunk writes as the model makes them
# A list that already holds its pending IDs writes its full chunk to the pool at the next append.
class Counts:
    def __init__(self):
        self.appends = [0] * VIEWPORTS
        self.chunk_writes = [0] * VIEWPORTS

    def wrap(self):
        original = afbin_model.AfbinModel.append
        counts = self

        def append(model, viewport, bin_number, entry):
            bin_list = model.batch.lists[viewport].get(bin_number)
            counts.appends[viewport] += 1
            if bin_list is not None and bin_list.npending >= afbin_model.PENDING_SLOTS:
                counts.chunk_writes[viewport] += 1
            return original(model, viewport, bin_number, entry)

        afbin_model.AfbinModel.append = append
        return original


# Replay a run's generator and hold its lines to the committed vectors
def replay(name):
    if name not in gen_vectors.RUNS:
        raise SystemExit(f"scene: FAIL: the model has no run {name}")
    counts = Counts()
    original = counts.wrap()
    try:
        run = gen_vectors.RUNS[name]()
    finally:
        afbin_model.AfbinModel.append = original
    path = os.path.join(ROOT, "tests", "cases", f"{name}.stim")
    with open(path) as stream:
        committed = [line for line in stream.read().splitlines() if not line.startswith("# generated file")]
    if committed != run.lines:
        raise SystemExit(f"scene: FAIL: the model's {name} run differs from {path}")
    primitives = sum(1 for line in run.lines if line.startswith("G"))
    return {"name": name, "primitives": primitives, "beats": len(run.model.beats),
            "batches": len(run.model.released), "appends": counts.appends, "chunk_writes": counts.chunk_writes}


def main():
    parser = argparse.ArgumentParser(description="Appends and chunk writes per viewport of bench runs, from the model")
    parser.add_argument("runs", nargs="*", help="run names (default: every vector run in design.json)")
    parser.add_argument("--busy", help="fail unless this run appends in all eight viewports and writes chunks in each")
    arguments = parser.parse_args()
    names = arguments.runs
    if not names:
        with open(os.path.join(ROOT, "design.json")) as stream:
            plusargs = json.load(stream)["bench"]["plusargs"]
        names = [words.split()[0].split("=", 1)[1] for words in plusargs]
        names = [name for name in names if name in gen_vectors.RUNS]
    if arguments.busy and arguments.busy not in names:
        names.append(arguments.busy)

    # Table of the runs
    scenes = collections.OrderedDict((name, replay(name)) for name in names)
    header = f"{'run':<16} {'prims':>5} {'beats':>5} {'batches':>7} {'viewports':>9}  appends per viewport 0..7 / chunk writes per viewport 0..7"
    print(header)
    for scene in scenes.values():
        used = sum(1 for count in scene["appends"] if count)
        print(f"{scene['name']:<16} {scene['primitives']:>5} {scene['beats']:>5} {scene['batches']:>7} {used:>9}  "
              f"{' '.join(str(count) for count in scene['appends'])} / {' '.join(str(count) for count in scene['chunk_writes'])}")

    # The busy run
    if arguments.busy:
        scene = scenes[arguments.busy]
        idle = [viewport for viewport in range(VIEWPORTS) if not scene["appends"][viewport]]
        unwritten = [viewport for viewport in range(VIEWPORTS) if not scene["chunk_writes"][viewport]]
        if idle or unwritten:
            log(f"FAIL: run {arguments.busy} leaves viewports {idle} without appends and {unwritten} without chunk writes")
            return 1
        log(f"PASS: run {arguments.busy} appends {sum(scene['appends'])} times in all eight viewports and writes "
            f"{sum(scene['chunk_writes'])} chunks, in every viewport's pool")
    return 0


if __name__ == "__main__":
    sys.exit(main())
