# SPARES THE ROUTER CAN'T REACH
# Release 1.4's wires shut in a pin of each, so the detailed router finds no access point (DRT-0073).
spare_69_or3_2_0    # X
