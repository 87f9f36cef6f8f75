Unknown values in the netlist after reset
=========================================

Synthesis warned that the netlist, run from power-up in four states, gives an unknown value at ``ring_out_addr``
and four more points where the RTL has a known one::

    Warning: [FLOW-064] rtl/lis_ring_node.sv:41: in runs from power-up the cells give x at ring_out_addr and 4 more
    where the text has a value, as both arms of a choice agree; the x of what chooses is from u_ring_node.held_error

The RTL selects between two arms that hold the same value, so a simulator of the RTL passes the value through an
unknown select, while the gates do not. An earlier RTL showed the same at 21 pins of the payload macros. The
four-state reset simulation of the netlist would report these outputs as unknown.

The synthesis script now asks for such choices to be built so that they keep the agreed value where the cells need
it. The tool then rebuilt the design with those choices as gates.

================================== ============== ==============
figure (depth 24)                  before         after
================================== ============== ==============
standard cells                     64,271         64,355
standard-cell area (um2)           9,501          9,492
SLVT cells                         154            177
slack by the layout estimate       +0.8 ps        +1.6 ps
synthesis run time                 35 s           71 s
unknown points from power-up       5              0
================================== ============== ==============

The change costs 84 cells and half a minute. The netlist after it was proved equal to the RTL (exit 0). The
four-state simulation itself is run by its own check, not here.
