# Bad inputs for the top ECO's clock-net comparison (flow/ferrite_glu/eco_clock.py)
# Usage: openroad -python -exit -no_init tests/cases/eco_clock_fault.py ECO_ODB FAULTY_ODB CASE
#   gate_load    a skew-pass net ahead of a clock gate is given a register as a second load
#   live_buffer  a balance buffer whose net still clocks registers is taken out, its loads
#                moved onto the net above it, as if it were a dead branch
#   branch_load  a trunk branch's net is given a register as a load, which makes it a
#                leaf net that no pass may create under that name
import sys

import odb

eco_odb, faulty_odb, case = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, eco_odb)
block = db.getChip().getBlock()


def is_register(inst):
    return inst.getMaster().getName().startswith(("SDF", "DFF"))


def plant_register(prefix, what):
    """The first register's clock pin onto the first net whose name starts with prefix."""
    net = next((n for n in block.getNets() if n.getName().startswith(prefix)), None)
    register = next((i for i in block.getInsts() if is_register(i)), None)
    if net is None or register is None:
        sys.exit(f"eco_clock_fault: no {what} or no register to plant on")
    clock = register.findITerm("CLK")
    clock.disconnect()
    clock.connect(net)
    print(f"eco_clock_fault: {case}, {register.getName()} onto {net.getName()}")


if case == "gate_load":
    plant_register("eco_skew_net", "skew-pass gate net")
elif case == "live_buffer":
    planted = None
    for inst in block.getInsts():
        if not inst.getName().startswith("clkbuf_balance_"):
            continue
        output = next(it for it in inst.getITerms() if it.isOutputSignal()).getNet()
        loads = [it for it in output.getITerms() if it.isInputSignal()]
        if loads and all(is_register(it.getInst()) for it in loads):
            planted = inst
            break
    if planted is None:
        sys.exit("eco_clock_fault: no balance buffer that clocks registers")
    above = next(it for it in planted.getITerms() if it.isInputSignal()).getNet()
    output = next(it for it in planted.getITerms() if it.isOutputSignal()).getNet()
    loads = [it for it in output.getITerms() if it.isInputSignal()]
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(above)
    name = output.getName()
    odb.dbInst_destroy(planted)
    odb.dbNet_destroy(output)
    print(f"eco_clock_fault: live_buffer, {len(loads)} registers of {name} onto {above.getName()}")
elif case == "branch_load":
    plant_register("eco_branch_net", "trunk branch net")
else:
    sys.exit(f"eco_clock_fault: no case {case}")
odb.write_db(db, faulty_odb)
