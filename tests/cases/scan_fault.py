import argparse
import fnmatch

import odb

parser = argparse.ArgumentParser(description="Copy a stitched database with one planted scan fault.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--kind", choices=["skip", "clock", "cross", "first_stage"], required=True,
                    help="in the partition, skip: the chain's second flop takes its scan_in, so the first drops "
                    "out; clock: that flop is clocked from rst_n. At the top, cross: partition 0's chain 0 "
                    "continues into partition 1's chain 0, from clk_shift0 to the later clk_shift1; "
                    "first_stage: a synchronizer's first stage moves to the end of chain 32")
parser.add_argument("--chain", type=int, default=3)
arguments = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, arguments.source)
block = db.getChip().getBlock()


def next_flop(net):
    """The flop whose SCD the net reaches through buffers, with the net at its pin."""
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SCD":
            return iterm.getInst(), net
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            output = [other for other in iterm.getInst().getITerms() if other.isOutputSignal()][0]
            found = next_flop(output.getNet())
            if found:
                return found
    return None


def move(iterm, net):
    iterm.disconnect()
    iterm.connect(net)


if arguments.kind in ("skip", "clock"):
    first, start = next_flop(block.findBTerm(f"scan_in[{arguments.chain}]").getNet())
    second, _ = next_flop(first.findITerm("Q").getNet())
    if arguments.kind == "skip":
        move(second.findITerm("SCD"), start)
        print(f"scan fault: {second.getName()} takes scan_in[{arguments.chain}], {first.getName()} leaves the chain")
    else:
        move(second.findITerm("CLK"), block.findBTerm("rst_n").getNet())
        print(f"scan fault: {second.getName()} is clocked from rst_n")

elif arguments.kind == "cross":
    sender = block.findInst("u_channel0").findITerm("scan_out[0]")
    move(block.findInst("u_channel1").findITerm("scan_in[0]"), sender.getNet())
    print("scan fault: u_channel1/scan_in[0] takes u_channel0/scan_out[0]")

else:
    stage = next(inst for inst in block.getInsts() if fnmatch.fnmatchcase(inst.getName(), "*sync.stage1*")
                 and inst.findITerm("SCD").getNet() is not None)
    before = stage.findITerm("SCD").getNet()
    after = stage.findITerm("Q").getNet()
    following, _ = next_flop(after)
    move(following.findITerm("SCD"), before)
    port = block.findBTerm("scan_out[32]")
    end = port.getNet()
    move(stage.findITerm("SCD"), end)
    port.disconnect()
    port.connect(after)
    print(f"scan fault: {stage.getName()} ends chain 32")

odb.write_db(db, arguments.target)
