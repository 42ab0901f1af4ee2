# Frozen table of change 2.1: a metal-only change on the routed layout of
# release 2.0, which keeps every cell in its place and uses placed spares.

[frozen]
start  = "build/fpf16/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
