# Clock nets that the ECO's detailed route changed
# Usage: openroad -python -exit -no_init flow/ferrite_glu/eco_clock.py ROUTED_ODB ECO_ODB

import re
import sys

import odb

CLOCK_PORTS = ("clk_core", "pclk")
PROPAGATING = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")


def clock_nets(block):
    found = {}
    pending = [block.findBTerm(port).getNet() for port in CLOCK_PORTS]
    while pending:
        net = pending.pop()
        if net is None or net.getName() in found:
            continue
        found[net.getName()] = net
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or not PROPAGATING.match(inst.getMaster().getName()):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal():
                    pending.append(output.getNet())
    return found


def is_trunk(net):
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if iterm.isInputSignal() and (master.isBlock() or REGISTER.match(master.getName())):
            return False
    return True


def gate_net(net):
    """One load: the clock gate, or the next balance buffer ahead of it."""
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    return len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith(("ICG", "BUF"))


def wiring(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))


before = clock_nets(odb.read_db(odb.dbDatabase.create(), sys.argv[1]).getChip().getBlock())
after_block = odb.read_db(odb.dbDatabase.create(), sys.argv[2]).getChip().getBlock()
after = clock_nets(after_block)

# The only new clock nets are the leaf splits' own and the skew pass's
# leaves, below a leaf buffer, the trunk branches' own, which drive clock
# buffers and gates only, and the nets between a clock gate and the
# balance buffers that the skew pass puts ahead of it.
def dead_branch(net):
    """Gone with its driver, and each of its loads gone too or moved to a skew-pass leaf."""
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF") \
            or after_block.findInst(drivers[0].getInst().getName()) is not None:
        return False
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = after_block.findInst(iterm.getInst().getName())
        if iterm.getInst().getMaster().getName().startswith("BUF"):
            if inst is not None:
                return False
        else:
            moved = inst.findITerm(iterm.getMTerm().getName()) if inst is not None else None
            if moved is None or moved.getNet() is None or not moved.getNet().getName().startswith("eco_leaf_net_eco_early"):
                return False
    return True


removed = sorted(set(before) - set(after))
added = sorted(set(after) - set(before))
# The skew pass removes a leaf whose registers all have leaves of their own,
# with the balance buffers above it that fed only it.
strays = [name for name in removed if not dead_branch(before[name])]
strays += [name for name in added
           if not (name.startswith("eco_leaf_net") and not is_trunk(after[name]))
           and not (name.startswith("eco_branch_net") and is_trunk(after[name]))
           and not (name.startswith("eco_skew_net") and gate_net(after[name]))]
# No edit hangs a register or macro on a net that drove clock buffers and
# gates only: a register planted on an existing skew-pass gate net passed
# the name rules above when the comparison's first database already held
# that net.
strays += [name for name in before if name in after and is_trunk(before[name]) and not is_trunk(after[name])]
if strays:
    print(f"eco_clock: the clock network changed, {len(strays)} nets gone, new or turned from trunk to leaf that are "
          f"no leaf split, trunk branch, skew-pass leaf or removed dead branch ({' '.join(strays)[:400]})")
    sys.exit(1)
print(f"eco_clock: {len(added)} clock nets added by leaf splits, trunk branches and the skew pass, "
      f"{len(removed)} removed with the branches that clocked nothing")

dbu = after_block.getDbUnitsPerMicron()
changed = [name for name in before if name in after and wiring(before[name]) != wiring(after[name])]
trunk = [name for name in changed if is_trunk(after[name])]
length_before = sum(before[name].getWire().getLength() for name in changed if before[name].getWire()) / dbu
length_after = sum(after[name].getWire().getLength() for name in changed if after[name].getWire()) / dbu
print(f"eco_clock: {len(changed)} of {len(after)} clock nets rerouted, {len(trunk)} of them trunk nets, "
      f"{length_before:.1f} um of their wire before and {length_after:.1f} um after")
for name in sorted(trunk):
    print(f"eco_clock: trunk net {name} rerouted")
