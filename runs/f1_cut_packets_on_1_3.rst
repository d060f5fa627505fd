F1: the cut-packet cases on release 1.3
=======================================

The bench of release 1.4 (commit 08674a7) was built on the RTL of release 1.3 (commit 6cae731) and run with
``+revision=3``, so that the ``ID`` check expects 1.3's revision and only the new cases can fail. The bench's
``tb/`` files and ``tests/run_bench.sh`` of 08674a7 were copied into a checkout of 6cae731::

    BENCH_BUILD=BUILD tests/run_bench.sh none
    BUILD/obj/bench +verilator+seed+1 +test=NAME +period_ns=10 +revision=3

Cases (a), (b) and (e) fail there as the specification expects (section Verification), and so do (g) and (i),
which rely on the same fix. ``core_reset`` and ``apb_reset``, which hold cases (f) and (h), pass on 1.3.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Run
     - Verdict on 1.3
     - Cases that fail
   * - ``link_errors``
     - BENCH FAIL 93 errors
     - (a) rows 15 and 16 lost: another channel's 640-byte packet cut, then this display's HSYNC start and line at
       the shortest gap, which 1.3 drops while it pads the cut packet. (b) rows 17 and 18 lost or shifted: a
       generic long write and a blanking packet of 640 bytes on this display's channel. The later errors are
       rows shifted by the lost lines, and (i), whose burst 1.3 drops whole.
   * - ``phy_reset``
     - BENCH FAIL 23 errors
     - (e) every row of the frame after the PHY reset: 1.3's read side pads the other channel's cut packet for
       6.4 us with its ready flag low, so the VSYNC start 0.86 us after the release is dropped
   * - ``reset_sweep``
     - BENCH FAIL 116 errors
     - (g) 1.3 pads every cut 640-byte packet on the byte side while its core judges the packet by its own
       register, so the core accepts a line that the byte side's view does not match and sets ``truncated``

The first lines of each failing run::

    link_errors: ERROR cycle 40506: line time 36: missing analog slot for row 15
                 ERROR cycle 41568: line time 37: missing analog slot for row 16
                 ERROR cycle 41682: line time 38: missing analog slot for row 17
    phy_reset:   ERROR cycle 62186: line time 72: missing analog slot for row 0
                 ERROR cycle 62906: line time 73: missing analog slot for row 1
    reset_sweep: ERROR cycle 161702: line time 195: unexpected analog slot for row 0
                 ERROR cycle 161986: STATUS sticky bits 00001000, expected 00000000
                 config sweep, packet judged by the old (a) or new (b) set, capitals where either may: bbbbbbbBBBBBBBBBBBBBB

On release 1.4's RTL the same bench passes every run (record V1).

Other checks seen failing
-------------------------

Each new check of the bench was also seen to fail on a wrong input, in copies that were not kept. On the 1.4
RTL, the three planted faults of the top's configuration failed their runs (``cut_packets_padded``:
``link_errors`` with 97 errors, ``phy_reset_padding_by_length``: ``phy_reset`` with 47, and
``line_accept_by_live_config``: ``reset_sweep`` with 248), and a wrong expectation in a copy of the bench failed
each case: (c) padding expected at level 1, (d) the 600-byte packet expected padded, (i) headers during the
padding expected taken, (f) reset values expected after the PHY reset and at the byte side after the core reset
and written values kept after the APB reset, (h) the write in mode ``shift`` expected not taken, (g) the
observed decision inverted, and the ``ID`` check with ``+revision=3``.

The assertion on the bundle of ``dsi_config_send`` was seen to fire in a short directed simulation of that
module alone, with the bundle loaded in every cycle instead of at the send and a second ``DSI_CONFIG`` write
made while the first transfer was open: ``Assertion failed in tb.dut`` at 105 ns. The unchanged module passed the
same stimulus. No run of the top-level bench opens two transfers at once, so the bench alone does not reach it.

The mutant that sign-off's draw places in the new byte-side module (``take_toggle`` stuck at 0 in
``send_seen != take_toggle``), which survived the bench of release 1.3, fails ``core_reset``, ``apb_reset`` and
``reset_sweep`` on the new bench.
