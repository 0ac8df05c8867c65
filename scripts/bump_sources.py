#!/usr/bin/env python3
"""Print the top's supply bumps as the [power] sources of signoff/gurk_tlb.toml."""

PITCH = 50.0
POINT_OFFSETS = (-6.0, -2.0, 2.0, 6.0)

# M9 straps of each rail: VDD at 7.54 + 25k um, VSS at 5.54 + 25k um
STRAP_VDD = 7.54
STRAP_VSS = 5.54


def column(centre_x, strap_origin):
    """The M9 strap of the rail under a pad centred at centre_x."""
    k = round((centre_x - strap_origin) / 25.0)
    strap = strap_origin + 25.0 * k
    if abs(strap - centre_x) > 8.0:
        raise SystemExit(f"no strap under the pad at x = {centre_x}")
    return strap


def bumps():
    array = [PITCH * (i + 0.5) for i in range(8)]
    vdd = [(x, y) for x in array for y in array]
    vss = [(x + PITCH / 2, y + PITCH / 2) for x in array for y in array]

    # Edge feeds: each rail's array leaves a 48 to 50 um strip on two edges,
    # so each of those edges gets a row or column of that rail's bumps
    vdd += [(408.0, y) for y in array] + [(x, 408.0) for x in array]
    vss += [(12.0, y + PITCH / 2) for y in array] + [(x + PITCH / 2, 12.0) for x in array]
    return {"VDD": (vdd, STRAP_VDD), "VSS": (vss, STRAP_VSS)}


def main():
    for net, (pads, strap_origin) in bumps().items():
        points = []
        for x, y in sorted(pads):
            strap = column(x, strap_origin)
            points += [f'["M9", {strap:.3f}, {y + offset:.3f}]' for offset in POINT_OFFSETS]
        rows = [", ".join(points[i:i + 4]) for i in range(0, len(points), 4)]
        print(f"sources.{net} = [")
        print(",\n".join("  " + row for row in rows))
        print("]")


if __name__ == "__main__":
    main()
