Speed grade lis_900: first build and closure at 900 MHz
=======================================================

The 900 MHz grade builds the release 1.0 RTL on the updated kit, in the slot
of release 1.0. On that kit at 800 MHz the ECO's layout had +38.4 ps of setup
at SS (run 047), and the grade takes 139 ps from every register path, so the
specification's derivation expected misses of 36 to 101 ps in six path
classes if nothing else changed.

Build
-----

``make LEVEL=lis_900`` runs the frozen flow's stages in ``build/lis_900``
with the grade's period (``LIS_GRADE=900``) and the updated kit's cell list,
layer RC and extraction rules (``FLOW_KIT``). Synthesis targets 1.111 ns. The
floorplan places the 16 macros and the 1,271 signal pins exactly as release
1.0's floorplan DEF holds them, reading that DEF as text, since its cells and
nets belong to another netlist. A first try with ``read_def
-floorplan_initialize`` stopped on the other netlist's components (ODB-0421).

Two faults came up on the way.

- At 1.111 ns the layout's own mode paired ``scan_en`` into the ring
  registers with a ring edge 1 ps away (9 x 1,111 = 9,999 ps), and placement
  read -446 ps there. Only scan shift times that path, with both clocks at
  10 ns, so the layout's mode now bounds it by the shift period wherever the
  ring period is no whole number of core periods. Release 1.0's flow is
  untouched, since 10,000 is 8 x 1,250. A first version that always applied
  the bound changed release 1.0's timing-driven placement (a rebuild of
  release 1.0 read +95.0 ps at placement against run 047's +57.2 ps, row
  048g of the run table), and was taken back.
- Setup repair at placement removed the buffer of ``agu_addr[37]`` and joined
  the port to an inverter and an AND gate, and sign-off's ``electrical``
  failed on ``port_buffers``. The repair stage after routing now puts a buffer
  back wherever an input reaches more than one buffer or inverter. Release
  1.0's layout has no such port, and its rebuilt DEF and netlist are byte for
  byte those of run 047.

Paths by class
--------------

``make LEVEL=lis_900 path-classes`` reads the worst setup path of each class
after placement (ideal clocks), after global routing of the clock tree's
database (before the routing stage's repair) and on the routed layout, from
the flow's timer. The last column is sign-off's, from its slack table.

================================ ========= ========= ======== ========
class                            placement global    routed   sign-off
                                           route
================================ ========= ========= ======== ========
wakeup tags to the ready flops   +74.3     -76.3     +14.9    +19.3
dispatch into the banks          +88.4     -132.0    +16.0    +31.6
re-steer to training             +70.4     -142.9    +21.3    +28.1
re-steer and pick                +150.6    -108.5    +31.5    +52.6
stride-table read                +94.9     +84.5     +20.4    +32.2
free counts across banks         +118.5    -18.3     +20.9    +34.9
clock-gate enables               +241.8    -29.3     +32.8    +56.3
AGU results in                   +121.6    -15.0     +19.7    +29.6
other register paths             +79.4     -107.9    +11.5    +28.5
================================ ========= ========= ======== ========

Placement times the clock gates' enables with ideal clocks, so that column
only ranks them. Global routing of the placed tree read every register class
50 to 150 ps short, and the routing stage's repair took the worst from -182.9
to -89.5 ps there. Detailed routing and extraction gave -88.4 ps, and the
repair round after routing, which aims at 45 ps, reached +11.6 ps. No path
class needed more than that round: synthesis at the grade's period and
threshold voltage gave the 139 ps, as the specification's derivation
expected. The routed netlist is 75.1% RVT, 13.8% LVT and 11.2% SLVT (release
1.0's ECO: 85.2%, 8.4% and 6.3%).

================================= ================ ================
figure                            release 1.0      ``lis_900``
                                  (run 047)
================================= ================ ================
synthesis, standard cells         65,602           65,448
placement, setup (flow)           +57.2 ps         +70.4 ps
global route after repair (flow)  +10.2 ps         -89.5 ps
routed, setup at SS (flow)        +49.3 ps, ECO    +11.5 ps
                                  +25.6 ps
routed, hold at FF (flow)         +14.3 ps, ECO    +15.2 ps
                                  +15.1 ps
routed standard cells             87,831, ECO      91,166
                                  87,834
SLVT share                        6.4%, ECO 6.3%   11.2%
cell area (layout)                15,750 um2       15,793 um2
clock latency, mean at SS (flow)  346 ps           404 ps
================================= ================ ================

The grade's clock tree is 58 ps longer at SS than release 1.0's. It carries
3,300 more cells and the updated kit's wire capacitance, and its cause was not
read further. The front-end clock gates are still clocked up to 214 ps before
their registers, and their enables stand at +32.8 ps after routing, 21 ps
behind the worst path.

Sign-off
--------

``make LEVEL=lis_900 signoff-level SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` on
this layout gave SIGNOFF PASS in 58 minutes, and wrote the grade's figures to
``runs/signoff.csv``::

    PASS  frozen       4 of 4 items passed, 294 s
    PASS  electrical   13 of 13 items passed, 723 s
    PASS  slack        36 of 36 items passed, 726 s
    PASS  ir           2 of 2 items passed, 1268 s
    PASS  clocks       16 of 16 items passed, 3489 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lis_900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is +19.3 ps (wakeup tags), hold +13.0 ps at FF, the IR drop 0.99%
(an estimate, with the register files' scaled power), power 88.9 mW, clock
skew 83.3 ps and clock-pin slew 48.0 ps at TT. The port registers lie within
55.52 ps of their mean clock arrival against the bar of 55.55 ps (5% of the
period), so that item passes with 0.03 ps to spare. The ``frozen`` check
holds ports, pin shapes, pin order and outline to release 1.0's routed
layout. A first run on the layout before the port buffer was put back
(``--only slack,electrical,clocks,frozen``) read +20.2 ps of setup and failed
``port_buffers`` on ``agu_addr[37]``.

The project's own checks passed on the same layout: equivalence of the
synthesized, placed and routed netlists with the RTL, the floorplan and scan
checks, no banned cell in any netlist, 11.2% SLVT, scan shift through the
eight chains without delays and with the layout's SDF at SS and FF, and the
four-state reset run in three release orders on the RTL and both netlists.
