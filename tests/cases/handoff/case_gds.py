import sys

import klayout.db as db

# The case's GDS is written here, because no GDS is committed. Without time
# stamps it comes out the same every time, so its checksum can stand in the
# case's sign-off report.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("case_block")
boundary = layout.layer(189, 4)
top.shapes(boundary).insert(db.Box(0, 0, 20160, 15120))
options = db.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(sys.argv[1], options)
