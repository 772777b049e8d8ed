# ============================================================================
# swap_scan_inputs.py : lane database with two scan inputs swapped
# ============================================================================

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()


def last_flop(chain):
    net = block.findBTerm(f"scan_out[{chain}]").getNet()
    while True:
        driver = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()][0].getInst()
        if driver.getMaster().getName().startswith("SDFH"):
            return driver
        net = driver.findITerm("A").getNet()


# The last flops of chains 3 and 7 take each other's scan input
first, second = last_flop(3).findITerm("SI"), last_flop(7).findITerm("SI")
first_net, second_net = first.getNet(), second.getNet()
first.disconnect()
second.disconnect()
first.connect(second_net)
second.connect(first_net)

odb.write_db(database, target)
