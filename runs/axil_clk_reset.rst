AXI4-Lite readies in a reset of clk
====================================

The registers behind the AXI4-Lite slave are in the ``clk`` domain, and no
port may accept a transfer while the logic behind it is in reset. The
slave's readies are ``clk_axil`` registers, set from the ``clk`` reset level
as it stood at the previous ``clk_axil`` edge. With ``rst_n`` falling 721 ps
after an edge F of both clocks and a read held on ``axil_arvalid``,
``axil_arready`` rose at F + 2, the edge at which the synchronizer's second
stage fell. The ``clk`` registers took their reset at F + 3, and at F + 4 the
read was taken inside the reset and answered ``SLVERR``. A write was taken the
same way.

Fix
---

A ready set at a ``clk_axil`` edge cannot know of a reset that the
synchronizer shows only at that edge, so the reset was moved instead. In
commit dbc35ff the slave still reads the synchronizer's output, and the
``clk`` logic takes its reset through two more flops, one ``clk_axil`` cycle
later. ``rst_n`` now acts and ends four to five ``clk`` cycles after the pin
changes, against two to three before. An access that the slave has taken but
not yet passed on when it sees the reset waits through it and is passed on
afterwards, so it is answered ``OKAY``. One already passed on is answered
``SLVERR`` as before. Gating the readies with the reset level would also have
removed the failure, but it changes the readies between ``clk_axil`` edges
and leaves about 1 ps of their output budget.

The bench's ``directed`` run gained ``reset_clk_axil_read`` and
``reset_clk_axil_write``. Each presents the access just after F and, in a
second round, five ``clk`` edges later so that it waits through the reset.
Each checks that no ready is high at a ``clk_axil`` edge from F + 5 to R + 4,
measured at the design's ``rst_n`` input, and that the access is answered
``OKAY`` after the reset, the read with the reset value 1 and the write with
its value read back.

Results
-------

.. list-table::
   :header-rows: 1

   * - Subtest, both ``clk_axil`` phases
     - 8dc8ab5
     - dbc35ff
   * - ``reset_clk_axil_read``
     - ``SLVERR`` with 00000000, BENCH FAIL
     - ``OKAY`` with 00000001, BENCH PASS
   * - ``reset_clk_axil_write``
     - ``SLVERR``, BENCH FAIL
     - ``OKAY``, value read back, BENCH PASS

A copy of dbc35ff whose readies ignore the reset failed the second round
(readies 001 at the ``clk_axil`` edge F + 7, inside the reset from F + 5 to
F + 12). The existing reset subtests (``reset_clk_mid_traffic``,
``reset_gated_slots``, ``reset_during_divide``, ``reset_clk_mid_header``)
pass unchanged, and the four-state run passed with the new reset flops.

Limits
------

With the stimulus of the failure the read is still taken at F + 4, one edge
before the ``clk`` reset now acts, and it is then carried out after the
reset. A write of ``PROG_DATA_HI`` that waits through the reset writes the
program word at the address and low half that the reset left, which are 0.
