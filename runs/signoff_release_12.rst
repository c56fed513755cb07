Release run: release-12
=======================

``make -k signoff RELEASE=1 SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_RUN_JOBS=7`` ran in a fresh clone of
commit 992d4ad, which adds release 1.4's extra cases to its sign-off configuration (an extra
bench and a planted fault of the extra-case check), with the build folder empty, beside the
locked copy, on the 15-core, 47 GB machine under sign-off 1.6d, from 17:29 UTC on 2026-12-25.
Nothing else ran on the machine.

The rebuild matched release-11: both spare DEFs equal, byte for byte, those of the working build
that eco2-layout-5 made; both hand-off view sets read back with a largest port-slack difference of
0.000 ps and VIEW CORNERS PASS; both spare netlists EQUIVALENT and SCAN SHIFT PASS.

Neither floorplan was signed off:

* North: **SIGNOFF FAIL**, 29 checks passed and ``faults`` in error, 25 of 27 items. Setup
  +5.283 ps, hold +11.383 ps and power 194.91 mW equal release-11's. The faults
  ``eco2_header_while_owed`` and ``eco2_owed_ends_at_acknowledge`` were reported as "the command
  fails without the fault". Their command, ``make -k eco2-planted-control_reset
  eco2-planted-control_boundary``, ran inside the sign-off with the job-server settings of the
  ``make -j 2`` that had started it, so the two runs built one bench executable at the same time
  and one of them found it busy::

    /bin/sh: 2: build/eco2/planted/obj/bru_tb: Text file busy
    make[3]: *** [mk/bench.mk:47: bench-control_boundary] Error 1

  The same inheritance explains the 23-minute stall of release-11 (``runs/signoff_release_11.rst``):
  the pipe that the stalled build waited on was the calling make's job-token pipe.
* Base: killed by the kernel for want of memory at the end of its ``gatesim`` check, with the north
  sign-off beside it and no other job on the machine; the kernel log shows a 17 GB process killed.
  Two side-by-side sign-offs of release 1.4 therefore do not fit in 47 GB.

Commit 0c6198e runs the sign-off with make's job-server settings taken out of its environment
and has planted-fault bench runs take a lock around their shared bench build (a ``make -j 2`` of
the two planted runs then builds once and passes). The next release run, release-13, signs off
the floorplans one after the other, which is the default.
