"""Power grid track share on M6 and M7"""

import argparse
import bisect
import os
import sys

LIMIT_PCT = 25.0
LAYERS = ("M6", "M7")


def fail(message):
    print("grid_share: %s" % message)
    print("grid_share: FAIL")
    sys.exit(1)


def merged(intervals):
    result = []
    for low, high in sorted(intervals):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def layer_share(block, layer):
    """Track length under supply metal and total track length over the die, with the strap widths summed.

    A track counts as covered where its centre line lies under a supply wire. Via enclosures are left out.
    """
    die = block.getDieArea()
    vertical = layer.getDirection() == "VERTICAL"
    grid = block.findTrackGrid(layer)
    if grid is None:
        fail("%s has no routing tracks in the database" % layer.getName())
    tracks = grid.getGridX() if vertical else grid.getGridY()
    across_low, across_high = (die.xMin(), die.xMax()) if vertical else (die.yMin(), die.yMax())
    along_low, along_high = (die.yMin(), die.yMax()) if vertical else (die.xMin(), die.xMax())
    tracks = sorted(track for track in tracks if across_low <= track <= across_high)
    if not tracks:
        fail("%s has no tracks inside the die" % layer.getName())

    # collect supply wires on the layer as (across low, across high, along low, along high)
    shapes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None:
                    continue
                if box.getTechLayer().getName() != layer.getName():
                    continue
                if vertical:
                    shapes.append((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
                else:
                    shapes.append((box.yMin(), box.yMax(), box.xMin(), box.xMax()))

    # sum straps that run the length of the die, for the simple width share
    full_length = along_high - along_low
    strap_width = sum(high - low for low, high, start, end in shapes
                      if min(end, along_high) - max(start, along_low) >= 0.9 * full_length)

    # measure each track's length under supply metal
    covered = 0
    shapes.sort()
    lows = [shape[0] for shape in shapes]
    for track in tracks:
        spans = []
        for index in range(bisect.bisect_right(lows, track)):
            low, high, start, end = shapes[index]
            if low <= track <= high:
                spans.append((max(start, along_low), min(end, along_high)))
        covered += sum(high - low for low, high in merged(spans) if high > low)
    total = len(tracks) * full_length
    return covered, total, strap_width, across_high - across_low, len(tracks), len(shapes)


def check(block, limit):
    """Print each layer's share and return the layers that are over the limit or bare."""
    tech = block.getDataBase().getTech()
    failed = []
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None:
            fail("layer %s is not in the technology" % name)
        covered, total, strap_width, span, tracks, shapes = layer_share(block, layer)
        if shapes == 0:
            failed.append(name)
            print("grid_share: %s has no supply wires" % name)
            continue
        share = 100.0 * covered / total
        width_share = 100.0 * strap_width / span
        verdict = "ok" if share <= limit else "over"
        print("grid_share: %s %d supply shapes, %d tracks, %.2f %% of track length under supply metal "
              "(full-length straps %.2f %% of the die), limit %.1f %%: %s" % (
                  name, shapes, tracks, share, width_share, limit, verdict))
        if share > limit:
            failed.append(name)
    return failed


def widen_m7(odb, block):
    """Add a VDD strap over the west 30% of the die on M7."""
    die = block.getDieArea()
    net = block.findNet("VDD")
    if net is None or not net.getSWires():
        fail("self-test: no VDD grid to widen")
    layer = block.getDataBase().getTech().findLayer("M7")
    odb.dbSBox_create(net.getSWires()[0], layer, die.xMin(), die.yMin(),
                      die.xMin() + int(0.3 * die.dx()), die.yMax(), "STRIPE")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="an OpenDB database, for example build/flow/4_pdn.odb")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share in percent")
    parser.add_argument("--self-test", action="store_true", help="widen the M7 grid in memory and expect a failure")
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        fail("the odb module is missing: run this under openroad -python")
    if not os.path.isfile(args.database):
        fail("database %s not found" % args.database)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail("%s holds no design" % args.database)
    block = chip.getBlock()
    units = float(block.getDbUnitsPerMicron())
    print("grid_share: %s, die %.3f x %.3f um" % (
        args.database, block.getDieArea().dx() / units, block.getDieArea().dy() / units))
    failed = check(block, args.limit)

    # plant a strap over 30% of the die and expect M7 to fail
    if args.self_test:
        if "M7" in failed:
            fail("self-test: M7 fails before the fault is planted")
        widen_m7(odb, block)
        print("grid_share: self-test with a VDD strap over the west 30 % of the die on M7")
        if "M7" not in check(block, args.limit):
            fail("self-test: the widened M7 grid was not caught")
        print("grid_share: self-test caught the widened M7 grid")
        print("grid_share: PASS")
        return 0

    if failed:
        print("grid_share: over the limit or missing on %s" % " ".join(failed))
        print("grid_share: FAIL")
        return 1
    print("grid_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
