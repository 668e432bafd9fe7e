import re


def bit_order(name):
    base, _, index = name.partition("[")
    return (base, int(index.rstrip("]")) if index else -1)


def matches(name, prefixes):
    for prefix in prefixes:
        if prefix.endswith("_") and name.startswith(prefix):
            return True
        if re.fullmatch(re.escape(prefix) + r"(\[\d+\])?", name):
            return True
    return False


def place_groups(design, groups, edge, layer, start, end):
    """Spread the groups' pins in order over [start, end] um of one die edge, one slot a pin."""
    block = design.getBlock()
    die = block.getDieArea()
    dbu = design.micronToDBU(1)
    members = []
    for title, prefixes in groups:
        names = sorted((bterm.getName() for bterm in block.getBTerms()
                        if bterm.getSigType() not in ("POWER", "GROUND") and matches(bterm.getName(), prefixes)),
                       key=bit_order)
        members.append((title, names))
    total = sum(len(names) for _, names in members)
    pitch = (end - start) / total
    length = 0.24
    size = "0.024 %.3f" % length if edge in ("north", "south") else "%.3f 0.024" % length

    # pins sit on the layer's tracks, so that a mirrored or moved copy of the block stays on track at the top
    grid = block.findTrackGrid(block.getTech().findLayer(layer))
    origin, _, step = grid.getGridPatternX(0) if edge in ("north", "south") else grid.getGridPatternY(0)
    used = set()
    slot = 0
    for title, names in members:
        for name in names:
            track = round(((start + (slot + 0.5) * pitch) * dbu - origin) / step)
            if track in used:
                raise SystemExit("pitch of %.3f um puts two pins on one %s track" % (pitch, layer))
            used.add(track)
            along = (origin + track * step) / dbu
            x, y = {
                "north": (along, die.yMax() / dbu - length / 2),
                "south": (along, die.yMin() / dbu + length / 2),
                "west": (die.xMin() / dbu + length / 2, along),
                "east": (die.xMax() / dbu - length / 2, along),
            }[edge]
            design.evalTclString("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%s}"
                                 % (name, layer, x, y, size))
            slot += 1
        print("pins: %-5s %-16s %4d" % (edge, title, len(names)))
    print("pins: %d on %s along the %s edge from %.1f to %.1f um, %.3f um apart" % (total, layer, edge, start, end, pitch))
    return [name for _, names in members for name in names]


def check_all_placed(block):
    loose = [bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
    if loose:
        raise SystemExit("ports without a pin group: %s" % " ".join(sorted(loose)))
