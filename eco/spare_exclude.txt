# Spares that the ECO does not take, with the reason. Groups 24 and 26 lie on the middle row, beside the clock trunk.
spare_g04_18 BUFx4 under held wiring: the router found no access point for its Y pin
spare_g24_1  SDFHx1: its QN pin left end-of-line markers on M2 against the group's tie net
spare_g24_2  SDFHx1: its QN pin shorted to the group's tie net on M2
spare_g24_3  NAND2: its B and Y nets left end-of-line markers on M2 against each other
spare_g24_4  NAND2: its B and Y nets left end-of-line markers on M2 and a short on M3 against each other
spare_g25_6  NOR2: its Y pin shorted to the group's tie net on M2
spare_g26_3  NAND2: its B and Y nets left end-of-line markers on M2 against each other
spare_g26_4  NAND2: its B and Y nets left end-of-line markers on M2 against each other
