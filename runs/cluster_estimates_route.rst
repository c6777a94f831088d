Top layout with the work estimates
==================================

The scheduler's work estimates and the later ``clk`` reset change only the
top's RTL, so the top was run again from synthesis on the unchanged
partition views (run ``main_dbc35ff``, RTL of dbc35ff, flow unchanged). It
did not reach a routed database. The detailed router was stopped after six
iterations, with its violations falling slowly from 19,709 to 4,206, where
the previous layout had reached 82 after five and 0 after eight.

Cause
-----

The estimates add 64 seven-bit registers with two read ports, the pairwise
comparison of the cores' work and the work counters. Synthesis grew from
18,319 to 27,108 cells (2,212.6 to 3,217.4 um² by Yosys's count). All of it
goes into the strip beside the notch, whose size the die fixes. The density
of each top-logic box was measured on the databases, with tap cells left
out. The previous layout's figures are from its final database, which also
holds the ECO rounds' buffers, so its global-route density was lower still.

.. list-table::
   :header-rows: 1

   * - Box
     - Area
     - ``main_bd0558e``, final
     - ``main_dbc35ff``, placed
     - ``main_dbc35ff``, global route
   * - strip
     - 6,588 um²
     - 30.0% (14,720 cells)
     - 43.6% (20,901 cells)
     - 47.7% (23,589 cells)
   * - merge
     - 2,254 um²
     - 34.2%
     - 30.4%
     - 32.1%
   * - descriptor
     - 759 um²
     - 26.1%
     - 26.3%
     - 28.4%

Global routing saw no overflow (13.25% of the resources used), so it gave
no warning. The router's violations were spread over the strip's lower
layers, as this table from its fifth iteration shows.

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    153      0     82      0
    EOL                  0    109      0    158      0     73      0     39
    Metal Spacing       14     82      0    255      0     57      0    150
    Short                0    272     29    785     11    135     10    144
    eolKeepOut           0    438      0    512      0    470      0    207

The earlier notes in ``flow/cluster/place.tcl`` give the same limit. At 54
to 65% in a band of the merge box, and at 65 to 78% in its north part, the
router had also stopped converging.

Timing at global route was close to the previous run's.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - ``main_bd0558e``
     - ``main_dbc35ff``
   * - Worst setup, SS
     - -61.5 ps
     - -71.1 ps (``scan_out[14]``, a channel wire)
   * - Total negative setup
     - -116.9 ps
     - -92.7 ps
   * - Worst hold, FF
     - +9.2 ps
     - +8.5 ps
   * - Cells
     -
     - 39,785 (31,452 logic)

The picture ``runs/cluster_estimates_gr_dbc35ff.png`` shows the global-route
database, with the strip full from the merge box to the north edge.

Trial
-----

The only free area beside the strip is the 12 um column channel west of it,
where the descriptor unit already stands further south. A trial added it as
a fourth top-logic box (commit of this record, ``flow/cluster/floorplan.tcl``
and ``flow/cluster/place.tcl``) in a separate build of the same netlist, run
``trial_column_dbc35ff``. Global placement put only 202 um² of cells there
(11.6%), and the strip fell from 43.6% to 41.6% at placement. That was
enough. The detailed router converged in about 40 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``main_bd0558e``
     - ``main_dbc35ff``
     - ``trial_column_dbc35ff``
   * - Violations by iteration
     - 13,181, 3,609, 3,284, 384, 82, 10, 1, 1, 0
     - 19,709, 7,951, 7,268, 4,589, 4,294, 4,206, stopped
     - 16,421, 4,524, 3,501, 425, 49, 13, 11, 11, 0
   * - Setup at SS after route
     - -80.4 ps, TNS -4,311 ps
     - none
     - -72.7 ps, TNS -5,199.5 ps
   * - Hold at FF after route
     - -15.3 ps
     - none
     - -4.3 ps (``scan_in[7]`` into ``core[3]``)

At global route the trial read -32.9 ps of setup and +10.6 ps of hold. The
picture ``runs/cluster_trial_column_dbc35ff.png`` shows its routed database,
made by ``flow/cluster/image.tcl``. Its
routed database was not taken further, so its ECO rounds, sign-off and
``make checks`` are still to be run.

Where the area goes
-------------------

The scheduler alone, synthesized by Yosys to generic gates, has 2,812 cells
at 8dc8ab5 and 10,653 at dbc35ff. With the estimate table replaced by
constants it has 7,352, so the table with its two read ports takes about
3,300 and the work counters and the comparison of the cores' work about
4,500. Comparing the work in steps of 4 cycles saves only 281.

Not done
--------

Only the trial reached a routed database on this RTL. No ECO round, sign-off
run of the top, ``make checks``, hand-off or ``make correlation`` was made on
it. The top's figures in
the README and the integration notes remain those of ``main_bd0558e`` and
the 1.0 runs. The next step is the top's ECO rounds and sign-off from the
trial's flow. Global route showed no overflow in either run, so a change of
density here is judged by the detailed router's convergence.
