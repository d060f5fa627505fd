F2: the release 1.5 cases on release 1.4
========================================

The bench of release 1.5 (commit f469d89) was built on the RTL of release 1.4 (the RTL of commit c684449, which
938832f carries unchanged) and run with ``+revision=4``, so that the ``ID`` check expects 1.4's revision and only
the new cases and the new host timing can fail. The bench's ``tb/`` files and ``tests/run_bench.sh`` of f469d89
were copied into a checkout of 938832f::

    BENCH_BUILD=BUILD tests/run_bench.sh none
    BUILD/obj/bench +verilator+seed+1 +test=NAME +period_ns=10 +revision=4

Every run fails there. The first error of most runs is ``ecc_error`` (sticky bit 9), set by the trail bytes
after an EoTp, which every burst of the new host carries (design review U1, case (a)).

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Run
     - Verdict on 1.4
     - First errors and the cases that fail
   * - ``workload``
     - BENCH FAIL 1 error
     - ``STATUS sticky bits 00000200, expected 00000000``: the trail after each EoTp
   * - ``porch``
     - BENCH FAIL 10 errors
     - ``ecc_error`` from the trail, then after the overtaking cases ``STATUS sticky bits 0000c200``
       (``entry_overrun`` and ``slot_miss`` with ``ecc_error``) and zero analog beats on rows 0, 2 and 4 of
       the checked frame after them, and on row 1 of the next: the lasting loss of an entry (U2)
   * - ``lookup``
     - BENCH FAIL 1 error
     - ``ecc_error`` from the trail
   * - ``registers``
     - BENCH FAIL 1 error
     - ``STATUS sticky bits 00000300, expected 00000100``: ``ecc_error`` beside the case's ``ecc_corrected``
   * - ``core_reset``
     - BENCH FAIL 9 errors
     - ``ecc_error`` from the trail, and analog beats of row 0 that differ from the expected ones (the cause
       of these was not traced)
   * - ``phy_reset``
     - BENCH FAIL 5 errors
     - ``ecc_error``, and beats of row 0 that differ from the expected ones (plane 2 beats with 0x3F where 0
       was expected; the cause was not traced)
   * - ``apb_reset``
     - BENCH FAIL 4 errors
     - ``ecc_error``, and beats of row 1 that differ from the expected ones (not traced)
   * - ``reset_sweep``
     - BENCH FAIL 129 errors
     - ``ecc_error`` in each step of the sweeps
   * - ``random_start``
     - BENCH FAIL 1 error
     - ``ecc_error`` from the trail
   * - ``link_errors``
     - BENCH FAIL 218 errors
     - ``STATUS sticky bits 00000f00, expected 00000d00`` at the first trail case, then a cut line whose
       columns carry trail bytes (case (b)), rows 17 and 18 lost behind a cut header completed from the trail
       (case (c)), and the rows shifted after them
   * - ``tall_frame``
     - BENCH FAIL 1 error
     - ``STATUS sticky bits 00002200, expected 00002000``: ``ecc_error`` beside the run's ``row_overflow``

The own check ``make check-reset-domains`` on release 1.4's RTL (commit 84a31ec's message) failed with 31
registers and 86 loads: 16 registers of ``u_core_regs`` loading ``u_reg_response``'s request registers, which
``rst_apb_n`` clears, and 15 of ``u_apb_regs`` loading ``u_reg_request``'s ``done``, ``busy``, ``alive`` and
``done_data``, which ``rst_core_n`` clears (U3). On release 1.5's RTL it passes: 544 registers, 19 macros, 33
synchronizer first stages exempt.

Faults on release 1.5
---------------------

On release 1.5's RTL the three new planted faults of the top's configuration failed what carries their case,
in runs of the bench and the check before the sign-off runs: ``trail_bytes_passed`` failed ``link_errors``
with 220 errors, ``line_start_before_first_pixel`` failed ``porch`` with 9 errors, and
``request_bundle_reset`` made ``make check-reset-domains`` report ``reset_domains: FAIL``. Sign-off's faults
group repeats them in runs V2 and R8.

The pitch-650 case
------------------

The case of ``link_errors`` in which a line that began on lane 1 is cut after 102 pixels and a VSYNC start
follows 650 link bytes after its line start, in a new burst, passes on release 1.5's RTL. It passes as well on
release 1.5's RTL with ``dsi_packet`` of commit 84a31ec, whose padding starts one byte clock later (design
review U4). A copy of the bench with the cut, the lane skews, the trail length and the VSYNC start's place taken from
plusargs, not kept, ran the case on both: with the old padding start, cuts after 100 to 103 pixels on two pixel
patterns with trails of 28 UI, 54 UI and the drawn length and the cut burst started 0 or 1 cycle later (48
runs); on both, lane skews of 0, 2, 4, 6 and 7 bits on the cut burst and 0, 4 and 7 bits on the VSYNC start's
burst with cuts after 100 and 102 pixels (30 runs each), and the VSYNC start's burst 628 to 656 ``clk_core``
cycles after the cut burst's start (27 runs each). Every run passed. So no run of the bench tells the two
padding starts apart, and U4 rests on the reading of the RTL in the specification, section Padding of a cut
line. An earlier form of the case, with four cuts in a row, failed at its third cut with the later padding
start, but it also failed on the mended RTL on the bench's own checks (headers within the model's uncertainty
about the padding's end, and frames of two lines outside the accepted host timing), and it was not kept.

Latency of a line start
-----------------------

A copy of the bench that was not kept measured, for every HSYNC start of the workload and porch stimulus
(2,438 bursts), the time from the end of the header's last byte on the later lane to the cycle before
``row_line`` pulses for the line time that it begins: 34.25 to 36.5 ``clk_core`` cycles on release 1.5, and
18.25 to 20.5 on release 1.4, in steps of a byte clock. The 16 cycles between them are the receiver's delay of
8 byte clocks (specification, section Line times).
