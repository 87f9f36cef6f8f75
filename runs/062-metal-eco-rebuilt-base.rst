Metal-only ECO on the rebuilt base
==================================

Release 1.2's change, CTRL bit 2 BASE_OFF, goes again onto the spare cells
of the base of run 060, which has 1,045 spares in 55 groups. The patch, its
mapping and the routing of the touched nets are those of run 053.

Spares that the router could not reach
--------------------------------------

With the list of spares not to take from commit 71ffeca, the touched nets
routed with markers, because the new base sets other spares beside other
held wiring:

- spares of groups 24, 25 and 26 between tie-wired neighbours left
  end-of-line markers on M2 against their group's tie net, and the same
  markers came back from other seeds;
- spare ``spare_g04_18`` had no access point that the held wiring left free.

The eight spares are listed in ``eco/spare_exclude.txt`` with their reasons
(commit 9d222f1). The list of the base of commit 71ffeca stays as
``eco/spare_exclude_71ffeca.txt``, which the build no longer reads.

Result
------

================================== =====================
figure                             ECO layout
================================== =====================
spares taken                       52 (18 buffers)
nets touched and routed            115 (bound 150)
nets spliced                       110
router markers after routing       0
masks changed                      M1 to M5 and V1 to V4 on up to 115 nets,
                                   M6 and V5 on 7, M7 and V6 on 5
M8, M9 and base layers             unchanged
================================== =====================

The patch is 23 cells of the patched synthesis, with one new register
(``u_csr.base_off``) and five changed loads, as in run 053.

Partial sign-offs
-----------------

We ran ``signoff run --only slack,electrical`` on the grade of run 060 and
``--only slack,electrical,frozen`` on this ECO, each with its own output
folder. Both passed:

================================== ===================== =====================
figure (sign-off)                  ``lis_900``           ``lis_900_eco``
================================== ===================== =====================
setup at SS                        +51.3 ps              +53.1 ps
hold at FF                         +15.9 ps              +18.3 ps
frozen base layers, pins, outline  not run               passed
================================== ===================== =====================

The flow's own timing of the ECO read from DEF gave -8.4 ps at SS and one
net at 384 ps of slew, where sign-off reads +53.1 ps and at most 301.7 ps
against the limit of 320 ps. The flow reads an ECO database from DEF with
estimated wire parasitics, so its figures there are for comparing ECO
layouts only. The partial sign-off of ``lis_900_spares`` was still running
when the machine was restarted, and gave no result.

Not run
-------

No whole sign-off of the grade's three levels was run on these layouts.
