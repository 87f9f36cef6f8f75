# Spares that the ECO does not take, with the reason.
spare_g24_5  NOR2 between its group's tie-wired neighbours: its output pin left three end-of-line markers on M2 against the tie net that the router could not clear
