[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.v"]

[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]"]
reason = "s_axis_tkeep is contiguous from bit 0 with at least one byte, so bit 0 is always 1 and the byte count comes from bits 7 to 1"

# SPARE CELLS
# The u_spare_* cells need no [[allow]] entry: their gate outputs are open, so the
# structure check finds no constant output, and an entry that matches no finding fails.

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after the first placement"

# SUPPLY BUMPS
# Bumps of each rail stand 50 um apart on alternate M9 straps (VDD on the straps at
# x = 8.28 + 43.2 k um, VSS at 26.68 + 43.2 k um), each fed over 14 um of its strap as
# under a 16 um pad.
[power]
sources.VDD = [
  ["M9", 8.28, 20.0], ["M9", 8.28, 27.0], ["M9", 8.28, 34.0], ["M9", 8.28, 70.0], ["M9", 8.28, 77.0], ["M9", 8.28, 84.0],
  ["M9", 8.28, 120.0], ["M9", 8.28, 127.0], ["M9", 8.28, 134.0], ["M9", 8.28, 170.0], ["M9", 8.28, 177.0], ["M9", 8.28, 184.0],
  ["M9", 8.28, 220.0], ["M9", 8.28, 227.0], ["M9", 8.28, 234.0], ["M9", 8.28, 270.0], ["M9", 8.28, 277.0], ["M9", 8.28, 284.0],
  ["M9", 8.28, 320.0], ["M9", 8.28, 327.0], ["M9", 8.28, 334.0], ["M9", 51.48, 20.0], ["M9", 51.48, 27.0], ["M9", 51.48, 34.0],
  ["M9", 51.48, 70.0], ["M9", 51.48, 77.0], ["M9", 51.48, 84.0], ["M9", 51.48, 120.0], ["M9", 51.48, 127.0], ["M9", 51.48, 134.0],
  ["M9", 51.48, 170.0], ["M9", 51.48, 177.0], ["M9", 51.48, 184.0], ["M9", 51.48, 220.0], ["M9", 51.48, 227.0], ["M9", 51.48, 234.0],
  ["M9", 51.48, 270.0], ["M9", 51.48, 277.0], ["M9", 51.48, 284.0], ["M9", 51.48, 320.0], ["M9", 51.48, 327.0], ["M9", 51.48, 334.0],
  ["M9", 94.68, 20.0], ["M9", 94.68, 27.0], ["M9", 94.68, 34.0], ["M9", 94.68, 70.0], ["M9", 94.68, 77.0], ["M9", 94.68, 84.0],
  ["M9", 94.68, 120.0], ["M9", 94.68, 127.0], ["M9", 94.68, 134.0], ["M9", 94.68, 170.0], ["M9", 94.68, 177.0], ["M9", 94.68, 184.0],
  ["M9", 94.68, 220.0], ["M9", 94.68, 227.0], ["M9", 94.68, 234.0], ["M9", 94.68, 270.0], ["M9", 94.68, 277.0], ["M9", 94.68, 284.0],
  ["M9", 94.68, 320.0], ["M9", 94.68, 327.0], ["M9", 94.68, 334.0], ["M9", 137.88, 20.0], ["M9", 137.88, 27.0], ["M9", 137.88, 34.0],
  ["M9", 137.88, 70.0], ["M9", 137.88, 77.0], ["M9", 137.88, 84.0], ["M9", 137.88, 120.0], ["M9", 137.88, 127.0], ["M9", 137.88, 134.0],
  ["M9", 137.88, 170.0], ["M9", 137.88, 177.0], ["M9", 137.88, 184.0], ["M9", 137.88, 220.0], ["M9", 137.88, 227.0], ["M9", 137.88, 234.0],
  ["M9", 137.88, 270.0], ["M9", 137.88, 277.0], ["M9", 137.88, 284.0], ["M9", 137.88, 320.0], ["M9", 137.88, 327.0], ["M9", 137.88, 334.0],
  ["M9", 181.08, 20.0], ["M9", 181.08, 27.0], ["M9", 181.08, 34.0], ["M9", 181.08, 70.0], ["M9", 181.08, 77.0], ["M9", 181.08, 84.0],
  ["M9", 181.08, 120.0], ["M9", 181.08, 127.0], ["M9", 181.08, 134.0], ["M9", 181.08, 170.0], ["M9", 181.08, 177.0], ["M9", 181.08, 184.0],
  ["M9", 181.08, 220.0], ["M9", 181.08, 227.0], ["M9", 181.08, 234.0], ["M9", 181.08, 270.0], ["M9", 181.08, 277.0], ["M9", 181.08, 284.0],
  ["M9", 181.08, 320.0], ["M9", 181.08, 327.0], ["M9", 181.08, 334.0], ["M9", 224.28, 20.0], ["M9", 224.28, 27.0], ["M9", 224.28, 34.0],
  ["M9", 224.28, 70.0], ["M9", 224.28, 77.0], ["M9", 224.28, 84.0], ["M9", 224.28, 120.0], ["M9", 224.28, 127.0], ["M9", 224.28, 134.0],
  ["M9", 224.28, 170.0], ["M9", 224.28, 177.0], ["M9", 224.28, 184.0], ["M9", 224.28, 220.0], ["M9", 224.28, 227.0], ["M9", 224.28, 234.0],
  ["M9", 224.28, 270.0], ["M9", 224.28, 277.0], ["M9", 224.28, 284.0], ["M9", 224.28, 320.0], ["M9", 224.28, 327.0], ["M9", 224.28, 334.0],
  ["M9", 267.48, 20.0], ["M9", 267.48, 27.0], ["M9", 267.48, 34.0], ["M9", 267.48, 70.0], ["M9", 267.48, 77.0], ["M9", 267.48, 84.0],
  ["M9", 267.48, 120.0], ["M9", 267.48, 127.0], ["M9", 267.48, 134.0], ["M9", 267.48, 170.0], ["M9", 267.48, 177.0], ["M9", 267.48, 184.0],
  ["M9", 267.48, 220.0], ["M9", 267.48, 227.0], ["M9", 267.48, 234.0], ["M9", 267.48, 270.0], ["M9", 267.48, 277.0], ["M9", 267.48, 284.0],
  ["M9", 267.48, 320.0], ["M9", 267.48, 327.0], ["M9", 267.48, 334.0], ["M9", 310.68, 20.0], ["M9", 310.68, 27.0], ["M9", 310.68, 34.0],
  ["M9", 310.68, 70.0], ["M9", 310.68, 77.0], ["M9", 310.68, 84.0], ["M9", 310.68, 120.0], ["M9", 310.68, 127.0], ["M9", 310.68, 134.0],
  ["M9", 310.68, 170.0], ["M9", 310.68, 177.0], ["M9", 310.68, 184.0], ["M9", 310.68, 220.0], ["M9", 310.68, 227.0], ["M9", 310.68, 234.0],
  ["M9", 310.68, 270.0], ["M9", 310.68, 277.0], ["M9", 310.68, 284.0], ["M9", 310.68, 320.0], ["M9", 310.68, 327.0], ["M9", 310.68, 334.0],
  ["M9", 353.88, 20.0], ["M9", 353.88, 27.0], ["M9", 353.88, 34.0], ["M9", 353.88, 70.0], ["M9", 353.88, 77.0], ["M9", 353.88, 84.0],
  ["M9", 353.88, 120.0], ["M9", 353.88, 127.0], ["M9", 353.88, 134.0], ["M9", 353.88, 170.0], ["M9", 353.88, 177.0], ["M9", 353.88, 184.0],
  ["M9", 353.88, 220.0], ["M9", 353.88, 227.0], ["M9", 353.88, 234.0], ["M9", 353.88, 270.0], ["M9", 353.88, 277.0], ["M9", 353.88, 284.0],
  ["M9", 353.88, 320.0], ["M9", 353.88, 327.0], ["M9", 353.88, 334.0],
]
sources.VSS = [
  ["M9", 26.68, 20.0], ["M9", 26.68, 27.0], ["M9", 26.68, 34.0], ["M9", 26.68, 70.0], ["M9", 26.68, 77.0], ["M9", 26.68, 84.0],
  ["M9", 26.68, 120.0], ["M9", 26.68, 127.0], ["M9", 26.68, 134.0], ["M9", 26.68, 170.0], ["M9", 26.68, 177.0], ["M9", 26.68, 184.0],
  ["M9", 26.68, 220.0], ["M9", 26.68, 227.0], ["M9", 26.68, 234.0], ["M9", 26.68, 270.0], ["M9", 26.68, 277.0], ["M9", 26.68, 284.0],
  ["M9", 26.68, 320.0], ["M9", 26.68, 327.0], ["M9", 26.68, 334.0], ["M9", 69.88, 20.0], ["M9", 69.88, 27.0], ["M9", 69.88, 34.0],
  ["M9", 69.88, 70.0], ["M9", 69.88, 77.0], ["M9", 69.88, 84.0], ["M9", 69.88, 120.0], ["M9", 69.88, 127.0], ["M9", 69.88, 134.0],
  ["M9", 69.88, 170.0], ["M9", 69.88, 177.0], ["M9", 69.88, 184.0], ["M9", 69.88, 220.0], ["M9", 69.88, 227.0], ["M9", 69.88, 234.0],
  ["M9", 69.88, 270.0], ["M9", 69.88, 277.0], ["M9", 69.88, 284.0], ["M9", 69.88, 320.0], ["M9", 69.88, 327.0], ["M9", 69.88, 334.0],
  ["M9", 113.08, 20.0], ["M9", 113.08, 27.0], ["M9", 113.08, 34.0], ["M9", 113.08, 70.0], ["M9", 113.08, 77.0], ["M9", 113.08, 84.0],
  ["M9", 113.08, 120.0], ["M9", 113.08, 127.0], ["M9", 113.08, 134.0], ["M9", 113.08, 170.0], ["M9", 113.08, 177.0], ["M9", 113.08, 184.0],
  ["M9", 113.08, 220.0], ["M9", 113.08, 227.0], ["M9", 113.08, 234.0], ["M9", 113.08, 270.0], ["M9", 113.08, 277.0], ["M9", 113.08, 284.0],
  ["M9", 113.08, 320.0], ["M9", 113.08, 327.0], ["M9", 113.08, 334.0], ["M9", 156.28, 20.0], ["M9", 156.28, 27.0], ["M9", 156.28, 34.0],
  ["M9", 156.28, 70.0], ["M9", 156.28, 77.0], ["M9", 156.28, 84.0], ["M9", 156.28, 120.0], ["M9", 156.28, 127.0], ["M9", 156.28, 134.0],
  ["M9", 156.28, 170.0], ["M9", 156.28, 177.0], ["M9", 156.28, 184.0], ["M9", 156.28, 220.0], ["M9", 156.28, 227.0], ["M9", 156.28, 234.0],
  ["M9", 156.28, 270.0], ["M9", 156.28, 277.0], ["M9", 156.28, 284.0], ["M9", 156.28, 320.0], ["M9", 156.28, 327.0], ["M9", 156.28, 334.0],
  ["M9", 199.48, 20.0], ["M9", 199.48, 27.0], ["M9", 199.48, 34.0], ["M9", 199.48, 70.0], ["M9", 199.48, 77.0], ["M9", 199.48, 84.0],
  ["M9", 199.48, 120.0], ["M9", 199.48, 127.0], ["M9", 199.48, 134.0], ["M9", 199.48, 170.0], ["M9", 199.48, 177.0], ["M9", 199.48, 184.0],
  ["M9", 199.48, 220.0], ["M9", 199.48, 227.0], ["M9", 199.48, 234.0], ["M9", 199.48, 270.0], ["M9", 199.48, 277.0], ["M9", 199.48, 284.0],
  ["M9", 199.48, 320.0], ["M9", 199.48, 327.0], ["M9", 199.48, 334.0], ["M9", 242.68, 20.0], ["M9", 242.68, 27.0], ["M9", 242.68, 34.0],
  ["M9", 242.68, 70.0], ["M9", 242.68, 77.0], ["M9", 242.68, 84.0], ["M9", 242.68, 120.0], ["M9", 242.68, 127.0], ["M9", 242.68, 134.0],
  ["M9", 242.68, 170.0], ["M9", 242.68, 177.0], ["M9", 242.68, 184.0], ["M9", 242.68, 220.0], ["M9", 242.68, 227.0], ["M9", 242.68, 234.0],
  ["M9", 242.68, 270.0], ["M9", 242.68, 277.0], ["M9", 242.68, 284.0], ["M9", 242.68, 320.0], ["M9", 242.68, 327.0], ["M9", 242.68, 334.0],
  ["M9", 285.88, 20.0], ["M9", 285.88, 27.0], ["M9", 285.88, 34.0], ["M9", 285.88, 70.0], ["M9", 285.88, 77.0], ["M9", 285.88, 84.0],
  ["M9", 285.88, 120.0], ["M9", 285.88, 127.0], ["M9", 285.88, 134.0], ["M9", 285.88, 170.0], ["M9", 285.88, 177.0], ["M9", 285.88, 184.0],
  ["M9", 285.88, 220.0], ["M9", 285.88, 227.0], ["M9", 285.88, 234.0], ["M9", 285.88, 270.0], ["M9", 285.88, 277.0], ["M9", 285.88, 284.0],
  ["M9", 285.88, 320.0], ["M9", 285.88, 327.0], ["M9", 285.88, 334.0], ["M9", 329.08, 20.0], ["M9", 329.08, 27.0], ["M9", 329.08, 34.0],
  ["M9", 329.08, 70.0], ["M9", 329.08, 77.0], ["M9", 329.08, 84.0], ["M9", 329.08, 120.0], ["M9", 329.08, 127.0], ["M9", 329.08, 134.0],
  ["M9", 329.08, 170.0], ["M9", 329.08, 177.0], ["M9", 329.08, 184.0], ["M9", 329.08, 220.0], ["M9", 329.08, 227.0], ["M9", 329.08, 234.0],
  ["M9", 329.08, 270.0], ["M9", 329.08, 277.0], ["M9", 329.08, 284.0], ["M9", 329.08, 320.0], ["M9", 329.08, 327.0], ["M9", 329.08, 334.0],
]
