#!/usr/bin/env bash
# Unit test of trial_seq and res_intake
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/unit/trial_seq
mkdir -p "$work"
cd "$work"

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_trial_seq: $tool not found"
    echo "FAIL"
    exit 1
  fi
done
if [ ! -f "$root/model/intra_trial_model.py" ]; then
  echo "run_trial_seq: reference model not found"
  echo "FAIL"
  exit 1
fi

# Write the command phases and the reference model's verdict on each command
echo "generating phases from the reference model"
python3 - "$root/model" "$work" <<'EOF'
import random
import sys

sys.path.insert(0, sys.argv[1])
import numpy as np
import intra_trial_model as m

work = sys.argv[2]


# Only the command rules are needed, so skip the arithmetic.
def quick_block(residual, prediction, log2w, log2h, dst_h, dst_v, qp, registers, kernel=None):
    zero = np.zeros((1 << log2h, 1 << log2w), dtype=np.int64)
    return {"levels": zero, "rec": zero, "rate": 0, "sse": 0, "cost": 0}


m.transform_block = quick_block
m.lfnst_kernel = lambda table, lfnst_set, candidate, n: None

opened_units = []


class CountingUnit(m.Unit):
    def __init__(self, *args):
        super().__init__(*args)
        opened_units.append(self)


m.Unit = CountingUnit


class Probe(m.IntraTrial):
    def take(self, source, stream, gates, count, request, gate):
        self.takes.append((stream is self.res_stream, request["what"], count))
        return super().take(source, stream, gates, count, request, gate)


def log2(n):
    return n.bit_length() - 1


def write_phase(name, commands):
    model = Probe()
    zeros = m.BeatList([[0] * 8] * 200000)
    zero_prd = m.BeatList([[0] * 8] * 200000)
    lines = []
    reasons = {}
    for word, table_ready in commands:
        model.table_ready = table_ready
        model.takes = []
        before = len(opened_units)
        entry = model.command(word, zeros.take, zero_prd.take)
        opened = len(opened_units) != before
        open_beats = sum(c for r, what, c in model.takes if r and what == "unit residual")
        parts = [c for r, what, c in model.takes if r and what == "sub-partition"]
        prd = [c for r, what, c in model.takes if not r]
        kind, log2w, log2h = entry["kind"], entry["log2w"], entry["log2h"]
        if entry["accepted"]:
            reason = ("accepted ISP" if parts else "accepted LFNST" if kind == m.KIND_LFNST
                      else "accepted 32x32" if log2w + log2h == 10 else "accepted")
        else:
            reason = entry["reason"]
        reasons[reason] = reasons.get(reason, 0) + 1
        jobs = []
        if parts:
            for (x0, y0, w, h), beats, pbeats in zip(
                    m.isp_subpartitions(kind, log2w, log2h), parts, prd):
                dst = m.kernel_rule(kind, log2(w), log2(h)) if entry["accepted"] else (0, 0)
                jobs.append((w, h, int(dst[0]), int(dst[1]), beats, pbeats))
        else:
            pbeats = sum(prd)
            w = 1 << log2w if pbeats else 0
            h = 1 << log2h if pbeats else 0
            dst = m.kernel_rule(kind, log2w, log2h) if entry["accepted"] else (0, 0)
            jobs.append((w, h, int(dst[0]), int(dst[1]), 0, pbeats))
        lines.append("C %08x %d %d %d %d %d %d" % (word, table_ready, entry["accepted"], opened,
                                                   entry["closes"], open_beats, len(jobs)))
        for job in jobs:
            lines.append("J %d %d %d %d %d %d" % job)
    lines.append("E %d %d" % (model.reject_count, model.trial_count))
    with open("%s/%s.txt" % (work, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("  %-8s %4d commands: %s" % (name, len(commands),
                                         ", ".join("%d %s" % (reasons[r], r) for r in sorted(reasons))))


def cmd(kind, log2w, log2h, open_unit=0, close=0, qp=30, tag=0, candidate=0, lfnst_set=0):
    return m.encode_command(kind, log2w, log2h, open_unit, close, candidate, lfnst_set, qp,
                            tag & 15)


# every rejection rule between accepted trials
rules = []
for word, ready in [
        (cmd(0, 3, 3, 0, 1, tag=1), 0),            # no unit open
        (cmd(0, 3, 3, 1, 0, tag=2), 0),            # opens 8x8
        (cmd(1, 3, 3, 1, 0, tag=3), 0),            # open while open, residual dropped
        (cmd(1, 4, 3, 0, 0, tag=4), 0),            # size differs
        (cmd(5, 3, 3, 0, 0, tag=5), 0),            # reserved kinds
        (cmd(7, 3, 3, 0, 0, tag=6), 0),
        (cmd(1, 6, 3, 0, 0, tag=7), 0),            # size fields
        (cmd(1, 3, 1, 0, 0, tag=8), 0),
        (cmd(2, 3, 3, 0, 0, tag=9), 0),            # 8x2 parts
        (cmd(3, 3, 3, 0, 0, tag=10), 0),           # 2x8 parts
        (cmd(4, 3, 3, 0, 0, tag=11), 0),           # table not ready
        (cmd(1, 3, 3, 0, 1, tag=12), 0),           # closes
        (cmd(2, 2, 2, 1, 0, tag=13), 1),           # opens 4x4, 4x2 parts
        (cmd(3, 2, 2, 0, 0, tag=14), 1),
        (cmd(4, 2, 2, 0, 0, tag=15, candidate=1, lfnst_set=2), 1),
        (cmd(3, 2, 3, 0, 1, tag=0), 1),            # size differs, still closes
        (cmd(3, 3, 2, 1, 0, tag=1), 1),            # 8x4 vertical: two 4x4 parts
        (cmd(2, 3, 2, 0, 0, tag=2), 1),            # 8x2 parts
        (cmd(0, 7, 2, 0, 1, tag=3), 1),            # bad size closes the unit
        (cmd(1, 5, 5, 1, 0, tag=4, qp=51), 1),     # 32x32 unit
        (cmd(4, 5, 5, 0, 0, tag=5, lfnst_set=3), 1),
        (cmd(2, 5, 5, 0, 0, tag=6), 1),
        (cmd(3, 5, 5, 0, 0, tag=7), 1),
        (cmd(0, 5, 5, 0, 1, tag=8), 1),
        (cmd(1, 1, 4, 1, 1, tag=9), 1),            # bad open opens nothing
        (cmd(0, 4, 4, 0, 0, tag=10), 1),
        (cmd(6, 2, 4, 1, 1, tag=11), 1),           # reserved kind opens and closes
        (cmd(2, 2, 4, 1, 0, tag=12), 1),           # 4x16: 4x4 parts
        (cmd(3, 2, 4, 0, 0, tag=13), 1),           # 1x16 parts
        (cmd(1, 2, 4, 0, 1, tag=14, qp=0), 1),
        (cmd(3, 4, 2, 1, 0, tag=15), 1),           # 16x4: 4x4 parts
        (cmd(2, 4, 2, 0, 0, tag=0), 1),            # 16x1 parts
        (cmd(4, 4, 2, 0, 0, tag=1), 1),
        (cmd(0, 4, 2, 0, 1, tag=2), 1)]:
    rules.append((word, ready))
write_phase("rules", rules)

# sustained 16x16 DST-7 trials, four to a unit
stream = []
for t in range(32):
    stream.append((cmd(1, 4, 4, int(t % 4 == 0), int(t % 4 == 3), qp=20 + t % 8, tag=t), 1))
write_phase("stream", stream)


# random traffic, mostly legal, with every kind of misuse
def random_phase(rng, count, sizes=(2, 2, 3, 3, 3, 4, 4, 5)):
    commands = []
    unit = None
    ready = 1
    while len(commands) < count:
        if rng.random() < 0.05:
            ready ^= 1
        kind = rng.choice([0, 1, 1, 2, 2, 3, 3, 4, 4, 0, 1, 5, 6, 7][:11 if rng.random() < 0.9 else 14])
        qp = rng.randrange(64)
        tag = rng.randrange(16)
        candidate = rng.randrange(2)
        lfnst_set = rng.randrange(4)
        r = rng.random()
        if unit is None:
            if r < 0.06:
                lw, lh = rng.choice(sizes), rng.choice(sizes)
                word = cmd(kind, lw, lh, 0, rng.randrange(2), qp, tag, candidate, lfnst_set)
            elif r < 0.09:
                word = cmd(kind, rng.choice([0, 1, 6, 7]), rng.choice(sizes), 1, 0, qp, tag)
            else:
                lw, lh = rng.choice(sizes), rng.choice(sizes)
                if lw == 5 and lh == 5 and rng.random() < 0.6:
                    lh = 4
                close = int(rng.random() < 0.2)
                word = cmd(kind, lw, lh, 1, close, qp, tag, candidate, lfnst_set)
                unit = None if close else (lw, lh)
        else:
            lw, lh = unit
            close = int(rng.random() < 0.25)
            if r < 0.04:
                word = cmd(kind, rng.choice(sizes), rng.choice(sizes), 1, close, qp, tag)
            elif r < 0.08:
                word = cmd(kind, lw ^ 1, lh, 0, close, qp, tag)
                unit = None if close else unit
            elif r < 0.10:
                word = cmd(kind, rng.choice([0, 1, 6, 7]), lh, 0, close, qp, tag)
                unit = None if close else unit
            else:
                word = cmd(kind, lw, lh, 0, close, qp, tag, candidate, lfnst_set)
                unit = None if close else unit
        commands.append((word, ready))
    return commands


rng = random.Random(7)
write_phase("random", random_phase(rng, 600))
write_phase("contest", random_phase(rng, 500, (2, 2, 3, 3, 4)))
write_phase("reset", random_phase(rng, 40))
write_phase("after", random_phase(rng, 40))

# an open unit with nothing in flight, then its close
write_phase("open", [(cmd(0, 3, 3, 1, 0, qp=30, tag=1), 1), (cmd(0, 3, 3, 0, 1, qp=30, tag=2), 1)])
EOF

# Lint the RTL
echo "linting with verilator -Wall"
rtl="$root/rtl/intra_trial_pkg.sv $root/rtl/res_intake.sv $root/rtl/trial_seq.sv"
if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module trial_seq $rtl > lint.log 2>&1; then
  cat lint.log
  echo "FAIL"
  exit 1
fi

# Build the bench
echo "building with verilator"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND \
     --top-module trial_seq_tb -Mdir obj $rtl "$root/tests/unit/trial_seq_tb.sv" > build.log 2>&1; then
  tail -40 build.log
  echo "FAIL"
  exit 1
fi

# Run it
echo "running"
set +e
timeout 60 ./obj/Vtrial_seq_tb +dir="$work" | tee run.log
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ] || ! grep -q "^PASS trial_seq" run.log || grep -q "^ERROR" run.log; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
