Flow-to-sign-off correlation at both levels
===========================================

On the database of the touched-net ECO trial (run
``cluster_eco_incremental_chain``), sign-off read the output path from
``core[7]``'s ``scan_out[0]`` to the top's ``scan_out[14]`` at +1.5 ps, and the
flow's report of the same database at +10.7 ps. We compared the flow's timing
with sign-off's on sign-off's 20 worst setup endpoints (SS) and 20 worst hold
endpoints (FF) in each mode at each level, grouped by path class, to find the
cause and to set the ECO rounds' margins from what was measured.

Method
------

``flow/checks/endpoint_slacks.tcl`` times a final database as the flow does,
with the flow SDC, both corners loaded as the scenes ``slow`` and ``fast`` and
the flow's SPEF, and writes the worst slack of every endpoint.
``flow/checks/correlation.py`` reads it beside sign-off's own endpoint table
(``timing/MODE/CORNER/sta.tsv`` of the sign-off run) and gives the gap, flow
minus sign-off, for each class. A positive gap means that the flow is
optimistic. ``make correlation`` repeats both on the final databases.

The flow's SPEF and sign-off's are identical apart from their date line at
both levels, on the trial database and on the main build's, so extraction
adds nothing to the gap. What differs is how the constraints are read.

Cause at the top
----------------

The port budgets come from ``at_mean_arrival`` of sign-off's SDC helper, which
takes the register nearest the mean clock arrival as the delays' reference
pin. The helper measures the arrivals when the SDC is read. Every stage of the
top's flow read the SDC before the parasitics, so the reference register was
chosen on arrivals without wire delay. Once the SPEF was in, that register's
clock came later than the mean. On the trial database the flow referred the
clk ports to ``bcast.bus_data[0]``, whose capture clock reaches it at 508.9 ps
at SS, and sign-off to ``rule_loader.header_count[7]``, reached at 499.8 ps.
The output budgets of ``clk`` moved by the 9.1 ps between them, and its input
hold checks by 8.3 ps at FF. Register paths use no port budget and agreed
exactly.

Timed with the SDC read after the parasitics, the flow's figure at
``scan_out[14]`` on the trial database is +0.9 ps against sign-off's +1.5 ps,
and with the SDC read first it is +10.7 ps, the figure of the flow's report.
The residue comes from the two corners that the flow loads: the helper then
takes the register nearest the mean at both corners, not at SS alone.

Trial database (``cluster_eco_incremental_chain``, sign-off run
``cluster_eco_incremental_signoff``):

===== ===== ==================== ========= =================== ============================ ============================= ======================= ========================
Mode  Check Class                Endpoints Sign-off worst (ps) SDC after SPEF gap mean (ps) SDC after SPEF gap range (ps) SDC ahead gap mean (ps) SDC ahead gap range (ps)
===== ===== ==================== ========= =================== ============================ ============================= ======================= ========================
func  setup output port          3         1.5                 -0.6                         -0.6 to -0.6                  +9.2                    +9.2 to +9.2
func  setup register to register 17        15.8                -0.0                         -0.0 to +0.0                  -0.0                    -0.0 to +0.0
func  hold  input port           20        6.6                 +1.1                         +1.1 to +1.1                  +8.3                    +8.3 to +8.3
shift setup input port           20        4299.1              -4258.2                      -4258.2 to -4258.2            -4268.0                 -4268.0 to -4267.9
shift hold  input port           20        6.6                 +1.1                         +1.1 to +1.1                  +8.3                    +8.3 to +8.3
===== ===== ==================== ========= =================== ============================ ============================= ======================= ========================

Main build's database before this change (``cluster_slew_eco``, sign-off run
``cluster_slew_eco_signoff``):

===== ===== ==================== ========= =================== ============================ ============================= ======================= ========================
Mode  Check Class                Endpoints Sign-off worst (ps) SDC after SPEF gap mean (ps) SDC after SPEF gap range (ps) SDC ahead gap mean (ps) SDC ahead gap range (ps)
===== ===== ==================== ========= =================== ============================ ============================= ======================= ========================
func  setup output port          1         15.6                -2.3                         -2.3 to -2.3                  +6.1                    +6.1 to +6.1
func  setup register to register 19        9.7                 +0.0                         -0.0 to +0.0                  +0.0                    -0.0 to +0.0
func  hold  input port           20        7.3                 -0.2                         -0.2 to -0.2                  +7.7                    +7.7 to +7.7
shift setup input port           20        4294.4              -4256.5                      -4256.5 to -4256.5            -4264.9                 -4264.9 to -4264.9
shift hold  input port           20        7.3                 -0.2                         -0.2 to -0.2                  +7.7                    +7.7 to +7.7
===== ===== ==================== ========= =================== ============================ ============================= ======================= ========================

The shift mode's setup rows are the scan inputs, which sign-off times on the
10 ns shift clock and the flow SDC at the functional period. That gap is a
difference of constraints and is not corrected.

Cause at the partition
----------------------

The partition's gap is the same in both orders, +9.1 ps on every setup
endpoint and +3.5 ps on the SRAM hold endpoints:

===== ===== ==================== ========= =================== ============================ ============================= ======================= ========================
Mode  Check Class                Endpoints Sign-off worst (ps) SDC after SPEF gap mean (ps) SDC after SPEF gap range (ps) SDC ahead gap mean (ps) SDC ahead gap range (ps)
===== ===== ==================== ========= =================== ============================ ============================= ======================= ========================
func  setup SRAM pin             14        3.5                 +9.1                         +9.1 to +9.1                  +9.1                    +9.1 to +9.1
func  setup register to register 6         5.5                 +9.1                         +9.1 to +9.1                  +9.1                    +9.1 to +9.1
func  hold  SRAM pin             5         4.4                 +3.5                         +3.5 to +3.5                  +3.5                    +3.5 to +3.5
func  hold  register to register 15        6.6                 +2.1                         +0.0 to +3.5                  +2.1                    +0.0 to +3.5
shift setup input port           19        4674.8              -4496.5                      -4496.5 to -4496.5            -4486.5                 -4486.5 to -4486.5
shift setup output port          1         4730.1              -4504.6                      -4504.6 to -4504.6            -4514.6                 -4514.6 to -4514.6
shift hold  SRAM pin             5         4.4                 +3.5                         +3.5 to +3.5                  +3.5                    +3.5 to +3.5
shift hold  register to register 15        6.6                 +2.1                         +0.0 to +3.5                  +2.1                    +0.0 to +3.5
===== ===== ==================== ========= =================== ============================ ============================= ======================= ========================

The functional SDC drives the clock port with ``BUFx2_ASAP7_75t_R``, which
the flow SDC leaves out because the partition's timing views are written from
it. Timed with the functional SDC less that one driver, the worst setup
endpoint (``core.execute_a[55]``) reads +12.64 ps, the flow's figure, against
+3.53 ps with it, which is sign-off's. The partition's ECO repairs to 10 ps of
setup and 10 ps of hold, which cover the gap, and it signs off at +3.5 ps and
+4.4 ps. At the top the partition's clock pin is driven by the top's tree, not
by that buffer. The partition's flow is left as it is.

Fix and margins
---------------

The top's four ECO stages and their report now read the SDC after the
parasitics. The stages before the ECO rounds have no extraction to read and
are unchanged, so their reports keep the old reference.

With the new order the measured gap on the trial database is at most
+1.1 ps (input hold), and the flow is pessimistic on the output ports. The
first round repairs to 5 ps of setup and hold and the second to 15 ps,
margins that cover the measured gap with room for the moves of each round's
own new wires, so they are kept.

After the change
----------------

``make`` rebuilt the top's ECO chain with the new order (run
``cluster_eco_touched``), and ``make correlation`` compared it with its
sign-off run (``cluster_eco_touched_signoff``). Register paths agree exactly,
and the largest optimistic gap left is 3.5 ps on one input's setup path,
which sign-off reads at 22.8 ps:

===== ===== ==================== ========= =================== ============================ ============================= ======================= ========================
Mode  Check Class                Endpoints Sign-off worst (ps) SDC after SPEF gap mean (ps) SDC after SPEF gap range (ps) SDC ahead gap mean (ps) SDC ahead gap range (ps)
===== ===== ==================== ========= =================== ============================ ============================= ======================= ========================
func  setup input port           1         22.8                +3.5                         +3.5 to +3.5                  -6.5                    -6.5 to -6.5
func  setup output port          2         8.3                 -3.5                         -3.5 to -3.5                  +6.6                    +6.5 to +6.6
func  setup register to register 17        15.7                -0.0                         -0.0 to +0.0                  -0.0                    -0.0 to +0.0
func  hold  input port           10        14.0                +0.9                         +0.9 to +0.9                  +8.3                    +8.3 to +8.3
func  hold  register to register 10        14.6                +0.0                         -0.0 to +0.0                  +0.0                    -0.0 to +0.0
shift setup input port           20        4281.6              -4255.3                      -4255.3 to -4255.3            -4265.4                 -4265.4 to -4265.3
shift hold  input port           10        14.0                +0.9                         +0.9 to +0.9                  +8.3                    +8.3 to +8.3
shift hold  register to register 10        14.6                +0.0                         -0.0 to +0.0                  +0.0                    -0.0 to +0.0
===== ===== ==================== ========= =================== ============================ ============================= ======================= ========================

The output ports read 3.5 ps worse in the flow than at sign-off, and the
input hold 0.9 ps better. Both lie inside the rounds' margins.

What was not checked
--------------------

* The comparison covers the 20 worst endpoints of each mode and check, not
  every endpoint, and the typical corner was not compared.
* The stages before the top's ECO rounds read the SDC ahead of any
  parasitics in the builds above. From commit 8eb344d the global-route
  stage and the route stage's report read it again once wire parasitics are
  in (``runs/cluster_global_route_budgets.rst``).
