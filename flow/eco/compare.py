"""ECO compare: wiring and cells of the ECO database against release 2.0's final database (openroad -python)."""

import os
import re
import sys

# No bytecode next to the scripts, whose folder the ECO stage hashes
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wiring import EcoError, fail, open_block, read_names, special_shapes, wire_shapes  # noqa: E402


def net_wiring(net):
    wire = net.getWire()
    return (wire_shapes(wire) if wire is not None else [], special_shapes(net))


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                             inst.getMaster().getType())
            for inst in block.getInsts()}


def main():
    _, base = open_block(os.environ["ECO_START_DATABASE"])
    _, eco = open_block(os.environ["ECO_DATABASE"])
    released = set(read_names(os.environ["ECO_RELEASED_NETS"], may_be_empty=True))
    patch_nets = set(read_names(os.environ["ECO_PATCH_NETS"])) | released
    reports = os.environ["STAGE_REPORTS"]
    os.makedirs(reports, exist_ok=True)

    # Nets whose shapes or vias differ, a net that exists on one side only included
    base_nets = {net.getName(): net for net in base.getNets()}
    eco_nets = {net.getName(): net for net in eco.getNets()}
    differing = []
    for name in sorted(set(base_nets) | set(eco_nets)):
        before = net_wiring(base_nets[name]) if name in base_nets else ([], [])
        after = net_wiring(eco_nets[name]) if name in eco_nets else ([], [])
        if before != after or (name in base_nets) != (name in eco_nets):
            differing.append(name)
    unexpected = [name for name in differing if name not in patch_nets]

    # Cells moved, resized, removed and added
    base_cells = cells(base)
    eco_cells = cells(eco)
    moved = []
    resized = []
    removed = []
    removed_fill = 0
    for name, (master, location, orient, kind) in sorted(base_cells.items()):
        if name not in eco_cells:
            if kind == "CORE_SPACER":
                removed_fill += 1
            else:
                removed.append(f"{name} {master}")
            continue
        eco_master, eco_location, eco_orient, _ = eco_cells[name]
        if eco_master != master:
            resized.append(f"{name} {master} -> {eco_master}")
        if eco_location != location or eco_orient != orient:
            moved.append(f"{name} {location} {orient} -> {eco_location} {eco_orient}")
    added = [name for name in eco_cells if name not in base_cells and eco_cells[name][3] != "CORE_SPACER"]
    added_fill = sum(1 for name in eco_cells if name not in base_cells and eco_cells[name][3] == "CORE_SPACER")

    figures = [
        ("nets_rerouted", len(differing)),
        ("nets_in_patch_list", len(patch_nets - released)),
        ("nets_released_for_the_route", len(released)),
        ("nets_rerouted_outside_patch", len(unexpected)),
        ("cells_added", len(added)),
        ("cells_removed", len(removed)),
        ("cells_moved", len(moved)),
        ("cells_resized", len(resized)),
        ("fill_removed", removed_fill),
        ("fill_added", added_fill),
    ]
    with open(os.path.join(reports, "compare.txt"), "w") as handle:
        for key, value in figures:
            print(f"{key:28s} {value}")
            handle.write(f"{key} {value}\n")
        for title, names in (("Nets rerouted outside the patch list", unexpected),
                             ("Release 2.0 cells moved", moved), ("Release 2.0 cells resized", resized),
                             ("Release 2.0 cells removed", removed), ("Cells added", sorted(added)),
                             ("Nets rerouted", differing)):
            handle.write(f"\n{title}: {len(names)}\n")
            for name in names:
                handle.write(f"  {name}\n")

    problems = []
    if unexpected:
        problems.append(f"{len(unexpected)} nets outside the patch list were rerouted, such as {unexpected[:5]}")
    if moved:
        problems.append(f"{len(moved)} release 2.0 cells moved, such as {moved[:3]}")
    # The timing step swaps threshold flavours of one size, and nothing may change a cell's size
    flavour = re.compile(r"_ASAP7_75t_(R|L|SL)$")
    sized = [line for line in resized
             if flavour.sub("", line.split()[1]) != flavour.sub("", line.split()[3])]
    if sized:
        problems.append(f"{len(sized)} release 2.0 cells changed size, such as {sized[:3]}")
    if problems:
        raise EcoError("; ".join(problems))
    print(f"ECO database matches release 2.0 outside the patch (report in {reports}/compare.txt)")


try:
    main()
except (EcoError, KeyError) as error:
    fail("compare", error)
