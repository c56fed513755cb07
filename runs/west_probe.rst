West handshake measurement: run record
======================================

Run west-probe-1 measured the two west handshake figures that the interface page gives without a
run that asserts them (section Tile stream: a header offered while it can be accepted; section
Registers: a ``CONTROL`` write that completes while a tile loads). It ran ``make eco2-west-probe``
on the release 1.4 sources (RTL of commit 65bf574 with the patches of ``eco/`` and ``eco2/``),
the bench with ``tests/probes/west_bounds.patch``, every one of the sixteen runs at ``LANES`` 1
and 4, two-state simulation, 2 minutes 27 seconds, on the working tree committed unchanged as
66dc32a; the same command at 5140548 gave the same figures. Every run ended in BENCH PASS. Excerpts of
``build/eco2-west-probe.log``.

Header offered while it can be accepted
---------------------------------------

An offer counts when the header can be accepted at every edge from the first edge of the offer
to the edge that accepts it (``CONTROL.enable`` 1 in the core, no copy owed, the next buffer
free). Sums over the sixteen runs:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - accepted at the first edge of the offer
     - at the second
     - later
   * - 1
     - 123
     - 28
     - 0
   * - 4
     - 124
     - 28
     - 0

Of the 28 at the second edge, 26 are in ``status_reset`` (headers offered after a core reset), one
in ``control_boundary`` and one in ``not_finite``. The loader's clock is gated while it waits with
no beat offered, so its registered ready keeps the value of the last edge that it received; a
header offered then is accepted one edge later when that value was low. The interface page states
the bound as the first or the second edge of the offer.

Write completing while a tile loads
-----------------------------------

Tile A (N = 2) stops after its first record beat for 2,500 cycles; ``CONTROL``, 1 in force, is
written in that gap; A's other beats follow every cycle and B's header is offered 0 to 3 cycles
after A's last target beat. Cycles of the 10 ns ``clk_apb`` from the edge that accepts A's last
target beat to the edge that accepts B's header:

.. list-table::
   :header-rows: 1

   * - writes in the gap
     - ``LANES`` 1, offsets 0 to 3
     - ``LANES`` 4, offsets 0 to 3
   * - 0 and then 1 (two transfers after the last beat)
     - 8.37, 8.55, 8.73, 8.82
     - 8.91, 9.18, 8.55, 8.82
   * - 1 alone (one transfer)
     - 2.97, 3.15, 3.33, 2.43
     - 3.15, 2.43, 2.79, 3.06

The largest, 9.18 cycles, lies under the 9.45 cycles that the chain of the specification (section
Releases, release 1.4) gives with no late resolution (1.8 ns to the first take, 90 ns of chain,
2.7 ns to the acceptance) and under the page's thirteen, which allows one late resolution at each
crossing. The cases whose last write is 0 stay as in ``control_boundary``: B
refused at every offset for 2,000 cycles, then taken after a write of 1.

Loader clock gate held open
---------------------------

Run west-probe-2 ran ``make eco2-west-probe PROBE_FAULT=tests/faults/idle_gate_open.patch`` at
5140548: the
same measurement on a copy of the release 1.4 RTL whose loader clock gate is held open by its
test pin, the change of mutant survivor 24 of the default draw. Every run at ``LANES`` 1 and 4
ended in BENCH PASS, as in west-probe-1.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - accepted at the first edge of the offer
     - at the second
     - later
   * - 1
     - 135
     - 0
     - 0
   * - 4
     - 136
     - 0
     - 0

With the gate open, the loader's registered ready is loaded at every edge, so no header that can
be accepted waits for a second edge; the write-in-load-gap figures equal west-probe-1's to the
edge. The mutant is thus visible at the port only as acceptances one edge earlier, which the
interface page's bound allows; the testbench reference gives the argument, and the idle test
catches the open gate.

Not run: a late synchronizer resolution, which the two-state simulation cannot show; four-state
simulation of the probe; the ten-cycle bound on the take of the write itself, which the probe does
not observe (it sees the port only through the header's acceptance).
