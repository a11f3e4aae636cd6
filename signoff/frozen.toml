# Release 1.3 is laid out anew from its RTL on release 1.2's outline, pads and pin order. Release
# 1.2 kept those of release 1.1's routed layout, which releases/1.1 archives, so that layout is the
# start that they are compared with.

[frozen]
start = "$build/route/start/andong_uhc.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 keeps the die, the pads, their order and the pins of releases 1.1 and 1.2"
