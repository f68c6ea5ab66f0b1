"""ECO route again: the wires of the nets that the corner step lists taken off, for a route of those nets together
(openroad -python)."""

import os
import sys

import odb

# No bytecode next to the scripts, whose folder the ECO stage hashes
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from wiring import EcoError, fail, open_block, read_names  # noqa: E402


def main():
    source = os.environ["ECO_CORNERED_DATABASE"]
    output = os.environ["ECO_UNROUTED_DATABASE"]
    if os.path.abspath(source) == os.path.abspath(output):
        raise EcoError(f"{output} would overwrite {source}")
    names = read_names(os.environ["ECO_REROUTE_NETS"])
    _, block = open_block(source)
    for name in names:
        net = block.findNet(name)
        if net is None:
            raise EcoError(f"net {name} is not in {source}")
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            raise EcoError(f"net {name} is a supply or special net")
        if net.getWire() is None:
            raise EcoError(f"net {name} has no wires in {source}")
        odb.dbWire.destroy(net.getWire())
        net.clearGuides()
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    odb.write_db(block.getDb(), output)
    print(f"Wires taken off {len(names)} nets: {output}")


try:
    main()
except (EcoError, KeyError) as error:
    fail("unroute", error)
