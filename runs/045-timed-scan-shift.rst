Timed scan shift on the routed layout of run 044
================================================

The scan shift check ran the netlist without delays. We wrote the routed layout's delays in mode shift as SDF
(``make sdf``, ``flow/sdf.tcl``) and ran the same testbench on the routed netlist with them and with the cell
models' timing checks on (``make scan-shift-timed``). It took the maximum delays at SS and the minimum delays at FF,
with both clocks at 10 ns and ``test_mode`` and ``scan_en`` high. The inputs were the routed database, netlist and chain
file of run 044.

Results
-------

Both corners pass. The 96 bits come out right on each of the eight chains, and no timing check fires.

=============================== ================== ==================
figure                          SS, maximum        FF, minimum
=============================== ================== ==================
chains right                    8 of 8             8 of 8
timing-check violations         0                  0
cells annotated                 86,670 of 86,670   86,670 of 86,670
IOPATH annotated                2,288,839          2,289,617
INTERCONNECT annotated          303,754 of 304,159 303,754 of 304,159
timing checks annotated         488,134            488,134
register files timed at pins    16 of 16           16 of 16
simulation, wall time           12 to 15 s         12 to 15 s
=============================== ================== ==================

The 405 wires that are not annotated are those into the block's output ports. The simulator reports no warning,
no parse error and no skipped construct. Its other notes:

- 408 empty delay values, the rise of the clock gates' conditional CLK to GCLK paths, which only fall.
- 11,425 pairs of negative limits that no delay of the shared delayed pin can meet, and 56,296 checks at SS
  (34,425 at FF) that end up looser than their limit for the same reason.
- The register files' 4,000 checks are reported but do not act on their data.

The layout tool leaves out 1,302 arcs of the 186 full adders (CON to SN, from an output pin), and writes 25 paths
from constant inputs as zero. Neither touches the scan paths, which run from flop to flop through buffers and
inverters only.

The SDFs take 22 s for both corners and 2.2 GB, and each is 318 MB. The hold check in the SDF's log is +13.2 ps at
FF with the wires extracted there, and +15.3 ps with sign-off's SPEF (``SDF_SPEF_DIR``). Both pairs of SDFs passed
the timed shift. The shift without delays takes 1.5 s.

ECO layout
----------

``make eco-checks`` runs the same shift on the ECO's netlist, with SDFs written from the ECO database and the
updated kit's extraction rules. Both corners pass with 8 of 8 chains right and no timing check fired (86,673 cells,
303,757 of 304,162 wires annotated). The FF SDF holds one negative delay, -0.53 ps from A to Y of the SLVT OR2
``_101810_``, which the simulator sets to zero. The first version of the check failed on that. A zero in place of
half a picosecond moves nothing that this check can resolve, so it now fails only where a delay below -1 ps is set
to zero, and a self-test case with -5 ps holds that.

Faults
------

``make scan-shift-timed-selftest`` builds one fault at a time into a copy of an SDF, at the middle flop of chain
3, and each run fails on its own fault:

================= ============================================ ===============================================
SDF               fault                                        result
================= ============================================ ===============================================
``clock_late``    FF, 1 ns more on the wire into its clock     chain 3 alone wrong, the pattern after 1617
                                                               shifts
``scan_in_late``  SS, 9.95 ns more on the wire into its SI     chain 3 alone wrong, the pattern after 1619
                                                               shifts
``hold_limit``    FF, hold limit of its SI set to 1 ns         67 hold violations at that flop, chain 3 alone
                                                               wrong
``unmatched``     one instance renamed                         86,669 of 86,670 cells matched
``unparsed``      one construct that the simulator skips       one construct skipped
``negative``      FF, one IOPATH at -5 ps                      one negative delay clamped, -5 ps
missing SDF       no file                                      make finds no SDF
================= ============================================ ===============================================

The simulator passed the testbench on the unmatched and unparsed SDFs with exit code 0. Only the reading of its
log fails those.

Smaller faults show where the checks act. At FF, 60 ps more into the clock pin gave 50 setup violations at the flop,
since its neighbour's new bit reached it just before the late edge. On the SI wire at SS, 9.80 to 9.86 ns more
still passed, 9.875 and 9.89 ns fired setup and hold checks at the flop, 9.90 ns moved the chain by one shift and
10 ns (equal to the shortest pulse) turned bits unknown.

Not covered
-----------

The TT corner was not run, and capture cycles are not simulated. The run checks that the
chains shift with their real delays. It gives no margin, which stays with sign-off's hold figures.
