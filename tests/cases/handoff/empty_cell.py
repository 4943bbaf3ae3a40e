import sys

import klayout.db as kdb

# The layout of one placed standard cell is lost, as when a merge misses it.
layout = kdb.Layout()
layout.read(sys.argv[1])
layout.cell("sg13g2_inv_1").clear()
layout.write(sys.argv[2])
