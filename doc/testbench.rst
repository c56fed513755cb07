Top-level testbench
===================

The testbench ``bru_tb`` (``tb/bru_tb.sv``) drives ``bru_top`` through its ports only. It reads a
west stream and the expected east records of one run from ``tests/cases``, which the reference
model writes (``make cases``), and checks every record bit for bit and at the exact core edge at
which the specification places it. A run is chosen with ``+test=NAME`` and passes when its last
line is ``BENCH PASS``. ``make bench`` runs every one of them in the two-state build that
sign-off uses, and ``make bench-sim`` in the four-state simulator.

Checks
------

Every run makes the checks below.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - record contents
     - tile number, Gaussian index and the nine FP32 gradients equal the model's record
   * - record order and time
     - Gaussian N-1 first, each record ``K_REC`` cycles after its last replay read, the tile's
       first pair ``START_DELAY`` cycles after its last target beat or at the end of the
       previous tile, whichever is later
   * - west acceptance
     - every accepted beat is the stream's next beat, and no beat is taken past the stream
   * - ports in reset
     - ``west_ready``, ``east_valid`` and ``apb_pready`` are 0 from the second edge of a reset
       on, and do not change between a reset pin's fall and the next edge
   * - unknown outputs
     - ``east_valid``, ``west_ready`` and ``apb_pready`` are never unknown after reset, nor
       ``east_data`` while ``east_valid`` is 1
   * - APB transfers
     - two cycles for every transfer to a register outside the core, the bus carrying a
       CONTROL write of the opposite data while ``apb_psel`` is low
   * - counters
     - ``RECORDS``, ``TILES`` and ``STATUS`` at the end of the run
   * - end
     - no record after the last one, over a quiet spell of four sweeps

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stream and driver
   * - ``small``
     - tiles of N = 0, 1, 16, 17 and 2
   * - ``backtoback``
     - two tiles, the second loading while the first runs, with 30% idle cycles on the west port
   * - ``stress``
     - wide, thin rotated, far vertical, ending and threshold Gaussians
   * - ``endskip``
     - pixels that end inside a segment and pairs skipped near the end
   * - ``boundary``
     - segment boundaries at N = 2, 18 and 5
   * - ``core_reset``
     - core resets while a tile's records, its target beats and its forward pass arrive, and
       with the lanes idle
   * - ``apb_reset``
     - APB resets during a transfer's answer and while a tile loads; the core keeps its
       configuration
   * - ``apb``
     - register map, read-only and unmapped addresses, ``CONTROL.enable``,
       ``ERROR.count_over`` and a STATUS read cut short by a core reset
   * - ``workload``
     - the throughput workload, which prints the figure ``cycles``
   * - ``random``
     - six random tiles with 15% idle cycles on the west port
   * - ``late``
     - twelve tiles of one to four Gaussians, each tile's last target beat held until 28 down
       to 8 cycles before the previous tile's last sweep ends

The ``late`` run makes tiles start 0 to 20 cycles after the previous tile's last sweep, while
the previous tile's last records still leave the lanes, so that the start delay and the end of
the previous tile both bound the schedule.

Mutant survivors
----------------

The bench observes the block at its ports alone. The idle test (``make bench-idle``) builds the
same bench with the probes of ``tests/idle`` added. They are bound into the kit's clock-gate cell
and the macro models, and end a plain run on any gated-clock edge or macro enable during the idle
spell of two sweeps after its last record, as the clock-gating section of the specification
requires. The planted fault ``loader_gate_open_while_idle`` (the loader's clock gate held open by
its test enable) fails it.

Sign-off draws mutants from the RTL and runs every bench run on each, without the idle probes.
The survivors below were left by the draw of the default seed. For each survivor, the effect at
the ports was traced through the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome
   * - ``index_slot`` written in every cycle, not only at a Gaussian's first sweep position
       (``bru_lane``)
     - no input can show it. The pair register takes a new record only at sweep position 0,
       and while the lanes are idle it takes the record that the last fetch left, which is
       that of the Gaussian in the pipeline. A tile that starts in a gap fetches its first
       record so that the pair register changes in the cycle in which its first pair is
       valid, which is a Gaussian's first sweep position. A scratch copy of the RTL with this
       change passed the ``late`` run, whose tiles start 0 to 20 cycles after the previous
       tile, with the slot's value printed in every cycle.
   * - an FP16 infinity in the record's Q factor converted to NaN (``fp16_to_tf32``)
     - no input can show it. A pair with Q infinite is always skipped: u is infinite or NaN,
       so the power is -inf or NaN. A NaN Q gives NaN and the same skip, and a skipped pair has
       alpha = G = 0 and nine +0 gradients. Q is read nowhere else.
   * - the sign branch of the T < ``T_END`` compare (``bru_lane_forward``) using a wrong bit
       of a negative T'
     - no input can show it. The compare matters only for a pair that is not skipped, where
       alpha lies between ``ALPHA_MIN`` and ``ALPHA_MAX`` and T is positive, so
       T' = T (1 - alpha) is never negative.
   * - the chip enable of a replay bank held at 1 (``bru_sram_1rw_256x64``)
     - no input can show it at the ports. The bank then reads in every cycle without a write,
       but its read data are used only in the cycle after a requested read, because every
       read of a pair is sampled at the same lane offset. Only power shows the extra reads.
       The idle probes can't see it either, because the lane's clock gate stops the bank's
       clock while the block is idle, so the held enable makes no access then.
   * - the test enable of the loader's clock gate held at 1 (``bru_top``)
     - no input can show it at the ports, because the loader's registers hold their values
       while their enables are low and only power shows the extra edges. The idle test catches
       it (planted fault ``loader_gate_open_while_idle``).
   * - the CONTROL write taken in every state of the APB access, not only in the idle state
       (``bru_regs``)
     - no input that keeps to the APB protocol can show it. The extra write happens in the
       answering cycle of the same CONTROL write, whose ``apb_pwdata`` is stable by the
       protocol, and core-register transfers never carry the CONTROL address.

The draw with seed 5 left nine survivors. Three are of the classes argued above: the pair
register's ``record_start`` condition stuck or inverted for ``neg_mean_y_slot`` and ``r_slot``,
and a replay bank's read enable held at 1. The other six have neither a test nor an argument yet
and stand as open items:

* the overflow of dL/dC to infinity in ``bru_lane_backward`` never taken (no bench case drives
  a residual that large);
* the read enable of remaining-color bank 2 inverted;
* a wrong constant in the infinity test of a TF32 multiplier operand in the color gradients;
* the loader's target write enable taken outside an accepted beat;
* two faults of the configuration handshake's acknowledge in ``bru_regs``.
