# Bump feed points of gsd_cluster: 77 bumps on a 50.0 um grid, 16.0 um pads, one point on each M9 strap of the bump's net under its pad. Written by flow/cluster/grid.tcl.
[power.sources]
VDD = [
  ["M9", 39.974, 13.890],
  ["M9", 29.974, 13.890],
  ["M9", 139.974, 13.890],
  ["M9", 129.974, 13.890],
  ["M9", 239.974, 13.890],
  ["M9", 229.974, 13.890],
  ["M9", 339.974, 13.890],
  ["M9", 329.974, 13.890],
  ["M9", 439.974, 13.890],
  ["M9", 429.974, 13.890],
  ["M9", 539.974, 13.890],
  ["M9", 529.974, 13.890],
  ["M9", 89.974, 63.890],
  ["M9", 79.974, 63.890],
  ["M9", 189.974, 63.890],
  ["M9", 179.974, 63.890],
  ["M9", 289.974, 63.890],
  ["M9", 279.974, 63.890],
  ["M9", 389.974, 63.890],
  ["M9", 379.974, 63.890],
  ["M9", 489.974, 63.890],
  ["M9", 479.974, 63.890],
  ["M9", 39.974, 113.890],
  ["M9", 29.974, 113.890],
  ["M9", 139.974, 113.890],
  ["M9", 129.974, 113.890],
  ["M9", 239.974, 113.890],
  ["M9", 229.974, 113.890],
  ["M9", 339.974, 113.890],
  ["M9", 329.974, 113.890],
  ["M9", 439.974, 113.890],
  ["M9", 429.974, 113.890],
  ["M9", 539.974, 113.890],
  ["M9", 529.974, 113.890],
  ["M9", 89.974, 163.890],
  ["M9", 79.974, 163.890],
  ["M9", 189.974, 163.890],
  ["M9", 179.974, 163.890],
  ["M9", 289.974, 163.890],
  ["M9", 279.974, 163.890],
  ["M9", 389.974, 163.890],
  ["M9", 379.974, 163.890],
  ["M9", 489.974, 163.890],
  ["M9", 479.974, 163.890],
  ["M9", 39.974, 213.890],
  ["M9", 29.974, 213.890],
  ["M9", 139.974, 213.890],
  ["M9", 129.974, 213.890],
  ["M9", 239.974, 213.890],
  ["M9", 229.974, 213.890],
  ["M9", 339.974, 213.890],
  ["M9", 329.974, 213.890],
  ["M9", 439.974, 213.890],
  ["M9", 429.974, 213.890],
  ["M9", 539.974, 213.890],
  ["M9", 529.974, 213.890],
  ["M9", 89.974, 263.890],
  ["M9", 79.974, 263.890],
  ["M9", 189.974, 263.890],
  ["M9", 179.974, 263.890],
  ["M9", 289.974, 263.890],
  ["M9", 279.974, 263.890],
  ["M9", 389.974, 263.890],
  ["M9", 379.974, 263.890],
  ["M9", 489.974, 263.890],
  ["M9", 479.974, 263.890],
  ["M9", 39.974, 313.890],
  ["M9", 29.974, 313.890],
  ["M9", 139.974, 313.890],
  ["M9", 129.974, 313.890],
  ["M9", 239.974, 313.890],
  ["M9", 229.974, 313.890],
  ["M9", 339.974, 313.890],
  ["M9", 329.974, 313.890],
  ["M9", 439.974, 313.890],
  ["M9", 429.974, 313.890],
  ["M9", 539.974, 313.890],
  ["M9", 529.974, 313.890]
]
VSS = [
  ["M9", 84.974, 13.890],
  ["M9", 74.974, 13.890],
  ["M9", 184.974, 13.890],
  ["M9", 174.974, 13.890],
  ["M9", 284.974, 13.890],
  ["M9", 274.974, 13.890],
  ["M9", 384.974, 13.890],
  ["M9", 374.974, 13.890],
  ["M9", 484.974, 13.890],
  ["M9", 474.974, 13.890],
  ["M9", 34.974, 63.890],
  ["M9", 24.974, 63.890],
  ["M9", 134.974, 63.890],
  ["M9", 124.974, 63.890],
  ["M9", 234.974, 63.890],
  ["M9", 224.974, 63.890],
  ["M9", 334.974, 63.890],
  ["M9", 324.974, 63.890],
  ["M9", 434.974, 63.890],
  ["M9", 424.974, 63.890],
  ["M9", 534.974, 63.890],
  ["M9", 524.974, 63.890],
  ["M9", 84.974, 113.890],
  ["M9", 74.974, 113.890],
  ["M9", 184.974, 113.890],
  ["M9", 174.974, 113.890],
  ["M9", 284.974, 113.890],
  ["M9", 274.974, 113.890],
  ["M9", 384.974, 113.890],
  ["M9", 374.974, 113.890],
  ["M9", 484.974, 113.890],
  ["M9", 474.974, 113.890],
  ["M9", 34.974, 163.890],
  ["M9", 24.974, 163.890],
  ["M9", 134.974, 163.890],
  ["M9", 124.974, 163.890],
  ["M9", 234.974, 163.890],
  ["M9", 224.974, 163.890],
  ["M9", 334.974, 163.890],
  ["M9", 324.974, 163.890],
  ["M9", 434.974, 163.890],
  ["M9", 424.974, 163.890],
  ["M9", 534.974, 163.890],
  ["M9", 524.974, 163.890],
  ["M9", 84.974, 213.890],
  ["M9", 74.974, 213.890],
  ["M9", 184.974, 213.890],
  ["M9", 174.974, 213.890],
  ["M9", 284.974, 213.890],
  ["M9", 274.974, 213.890],
  ["M9", 384.974, 213.890],
  ["M9", 374.974, 213.890],
  ["M9", 484.974, 213.890],
  ["M9", 474.974, 213.890],
  ["M9", 34.974, 263.890],
  ["M9", 24.974, 263.890],
  ["M9", 134.974, 263.890],
  ["M9", 124.974, 263.890],
  ["M9", 234.974, 263.890],
  ["M9", 224.974, 263.890],
  ["M9", 334.974, 263.890],
  ["M9", 324.974, 263.890],
  ["M9", 434.974, 263.890],
  ["M9", 424.974, 263.890],
  ["M9", 534.974, 263.890],
  ["M9", 524.974, 263.890],
  ["M9", 84.974, 313.890],
  ["M9", 74.974, 313.890],
  ["M9", 184.974, 313.890],
  ["M9", 174.974, 313.890],
  ["M9", 284.974, 313.890],
  ["M9", 274.974, 313.890],
  ["M9", 384.974, 313.890],
  ["M9", 374.974, 313.890],
  ["M9", 484.974, 313.890],
  ["M9", 474.974, 313.890]
]
