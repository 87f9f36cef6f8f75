# Spares that the ECO does not take, with the reason.
spare_g24_5  NOR2 between its group's tie-wired neighbours: its output pin left three end-of-line markers on M2 against the tie net that the router could not clear
spare_g28_18 BUFx4 beside a held clock net: its output pin left three end-of-line markers on M2 against clknet_0__012439_, which the ECO may not move
spare_g28_19 BUFx4 of the same group, taken next: its output pin left three end-of-line markers on M2 against the group's tie net
