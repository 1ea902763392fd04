# ============================================================================
# floorplan.py  Fixed sites of the multipliers and block RAMs
# ============================================================================
# Run by nextpnr-ecp5 with --pre-place. The placer spreads the multipliers and
# block RAMs evenly over the die when they are left free, so that each pair
# engine had its 17 multipliers spread across the whole width of the die and
# its logic wired to all of them. Here every engine gets a run of multiplier
# sites in one row and its block RAMs in the nearest RAM row, the grid banks
# take the two lowest RAM rows, and the links and management take RAM sites
# beside their pins, and each decoder side takes the ends of the rows by its
# links. Every multiplier and block RAM of the image has a fixed site.
#
# The die has multiplier rows at Y10, Y34 and Y58 (52 MULT18X18D sites each)
# and block RAM rows at Y22, Y46, Y70 and Y82 (52 DP16KD sites each). A site
# is named here by its row and its index 0 to 51 from the left.
#
# The script stops nextpnr with an error when a group does not have as many
# cells as sites, when a cell is in none of the memories expected of its group,
# when a multiplier or block RAM is left without a site, or when a site is
# taken or not valid for the cell.

import re

# Pipeline order of the engine's multipliers (pair_math), so that the data
# runs along the row
ENGINE_MULTIPLIERS = (
    "p_multiplier", "q_multiplier", "r_multiplier",
    "bend_multiplier_i", "bend_multiplier_j",
    "big_d_multiplier_i", "big_d_multiplier_j",
    "x_multiplier_i", "x_multiplier_j", "y_multiplier_i", "y_multiplier_j",
    "ax_multiplier_i", "by_multiplier_i", "ax_multiplier_j", "by_multiplier_j",
    "x_cross_multiplier", "y_cross_multiplier",
)

# Candidate tables first, then the lookup tables, then the vote records
ENGINE_RAMS = (
    "early_copy_i", "early_copy_j", "late_copy_i", "late_copy_j",
    "csc_table", "sec_table", "records_even", "records_odd",
)

BANK_RAMS = ("g_copy[0]", "g_copy[1]", "g_copy[2]", "touched")

# Engine: multiplier row, first multiplier index, RAM row, first RAM index
ENGINES = {
    0: (10, 4, 22, 4),
    1: (10, 21, 22, 18),
    2: (34, 0, 46, 4),
    3: (34, 17, 46, 18),
    4: (34, 35, 22, 38),
    5: (58, 0, 70, 3),
    6: (58, 17, 70, 17),
    7: (58, 35, 46, 32),
}


def plan():
    """Groups of (name, cell kind, cell name pattern, sort order, segments).

    A segment is (row, first index, number of sites); the cells of a group,
    in sort order, fill its segments in turn.
    """
    groups = []
    for engine, (mult_row, mult_first, ram_row, ram_first) in ENGINES.items():
        prefix = re.escape(f"g_engine[{engine}].")
        groups.append((f"engine {engine} multipliers", "MULT18X18D", prefix, ENGINE_MULTIPLIERS,
                       [(mult_row, mult_first, 17)]))
        groups.append((f"engine {engine} RAMs", "DP16KD", prefix, ENGINE_RAMS, [(ram_row, ram_first, 14)]))
    for bank in range(16):
        prefix = re.escape(f"grid.g_bank[{bank}].")
        if bank < 13:
            segment = (82, 4 * bank, 4)
        else:
            segment = (70, 31 + 4 * (bank - 13), 4)
        groups.append((f"grid bank {bank} RAMs", "DP16KD", prefix, BANK_RAMS, [segment]))
    groups.append(("clustering RAMs", "DP16KD", re.escape("clustering."), (), [(70, 43, 5)]))
    groups.append(("links 0 and 1 RAMs", "DP16KD", r"g_link\[[01]\]\.", ("g_link[0]", "g_link[1]"),
                   [(22, 0, 4)]))
    groups.append(("links 2 and 3 RAMs", "DP16KD", r"g_link\[[23]\]\.", ("g_link[2]", "g_link[3]"),
                   [(46, 48, 4)]))
    groups.append(("management RAMs", "DP16KD", re.escape("management."), (), [(22, 32, 3)]))
    # Each decoder side sits by its two links: side 0 on the left, side 1 on
    # the right, with its block RAMs at the ends of the rows next to them
    groups.append(("decoder side 0 multipliers", "MULT18X18D", re.escape("g_side[0]."), (), [(10, 0, 4)]))
    groups.append(("decoder side 1 multipliers", "MULT18X18D", re.escape("g_side[1]."), (), [(10, 48, 4)]))
    groups.append(("decoder side 0 RAMs", "DP16KD", re.escape("g_side[0]."), (),
                   [(46, 0, 4), (70, 0, 3)]))
    groups.append(("decoder side 1 RAMs", "DP16KD", re.escape("g_side[1]."), (),
                   [(46, 46, 2), (70, 48, 4), (22, 37, 1)]))
    groups.append(("MET multipliers", "MULT18X18D", re.escape("met."), (), [(10, 38, 2)]))
    return groups


def sites_by_row(kind):
    """Sites of one kind in each row, left to right."""
    pattern = re.compile(r"X(\d+)/Y(\d+)/(MULT18_\d|EBR\d)$")
    rows = {}
    for bel in ctx.getBels():
        name = str(bel)
        if ctx.getBelType(bel) != kind:
            continue
        match = pattern.match(name)
        if not match:
            raise RuntimeError(f"floorplan: site name {name} not understood")
        rows.setdefault(int(match.group(2)), []).append((int(match.group(1)), name))
    return {row: [name for _, name in sorted(sites)] for row, sites in rows.items()}


def order_key(name, order):
    for rank, token in enumerate(order):
        if token in name:
            return (rank, name)
    return (len(order), name)


def main():
    sites = {"MULT18X18D": sites_by_row("MULT18X18D"), "DP16KD": sites_by_row("DP16KD")}
    for kind, rows in sites.items():
        for row, names in rows.items():
            if len(names) != 52:
                raise RuntimeError(f"floorplan: {kind} row Y{row} has {len(names)} sites, not 52")

    cells = {}
    for name, cell in ctx.cells:
        if cell.type in sites:
            cells[str(name).lstrip("\\")] = cell

    placed = 0
    for title, kind, prefix, order, segments in plan():
        members = sorted((name for name in cells if cells[name].type == kind and re.match(prefix, name)),
                         key=lambda name: order_key(name, order))
        if not members:
            raise RuntimeError(f"floorplan: no {kind} cells for {title}")
        if order and any(order_key(name, order)[0] == len(order) for name in members):
            raise RuntimeError(f"floorplan: a cell of {title} is in none of the expected memories")
        group_sites = []
        for row, first, count in segments:
            row_sites = sites[kind][row]
            if first + count > len(row_sites):
                raise RuntimeError(f"floorplan: {title} runs past the end of row Y{row}")
            group_sites += row_sites[first:first + count]
        if len(members) != len(group_sites):
            raise RuntimeError(f"floorplan: {title} has {len(members)} {kind} cells for "
                               f"{len(group_sites)} sites")
        for name, bel in zip(members, group_sites):
            cell = cells[name]
            if cell.bel:
                raise RuntimeError(f"floorplan: {name} is already placed")
            if not ctx.checkBelAvail(bel):
                raise RuntimeError(f"floorplan: site {bel} for {name} is taken")
            if not ctx.isValidBelForCellType(kind, bel):
                raise RuntimeError(f"floorplan: site {bel} does not take {name}")
            ctx.bindBel(bel, cell, STRENGTH_USER)
            if not ctx.isBelLocationValid(bel, False):
                raise RuntimeError(f"floorplan: {name} is not valid at {bel}")
            placed += 1
        where = ", ".join(f"Y{row} index {first} to {first + count - 1}" for row, first, count in segments)
        print(f"floorplan: {title}: {len(members)} {kind} at {where}")

    free = {kind: sum(1 for name in cells if cells[name].type == kind and not cells[name].bel)
            for kind in sites}
    if any(free.values()):
        left = sorted(name for name in cells if not cells[name].bel)
        raise RuntimeError(f"floorplan: no site for {len(left)} cells, the first {left[0]}")
    print(f"floorplan: {placed} cells fixed")


main()
