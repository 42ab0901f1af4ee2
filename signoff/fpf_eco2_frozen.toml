# Change 1.2 on the routed layout of release 1.1.  It adds the gates of
# reg_rdata and moves, removes or re-clocks no cell.

[frozen]
start  = "build/fpf_eco/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
