# Stream without time stamps
# The streamed GDS carries the time of writing in each structure, so the same
# layout gives a new file each time. Writing it again with the stamps at zero
# makes the file depend on the layout alone, and a level merged into another
# can be named by its checksum.
import klayout.db as db

layout = db.Layout()
layout.read(stream)
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(out, options)
