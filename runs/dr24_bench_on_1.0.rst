DR-24 checks of release 1.1 on the release 1.0 RTL
===================================================

The bench patch of release 1.1 replaces the DR-24 checks of ``test=ring``.
In 43 steps they send reads of 1, 2 and 8 words and a one-word write one
idle cycle behind a read or write header cut after one word, and 0 to 3 idle
cycles behind a read or write packet cut after its address word. Each
packet that follows an idle cycle must be served in full, and a joined run
must be judged by its first header. ``make eco-bench-on-1.0`` runs this
``test=ring`` in the simulator on the frozen RTL of release 1.0 and passes
only when the run ends in BENCH FAIL and every error is a DR-24 check. It
took 4.9 s (8.8 s of CPU)::

    eco-bench-on-1.0: test=ring of the patched bench on the release 1.0 RTL, which must fail on DR-24
    [64723217] ERROR DR-24: read of 1 from 0000 one idle cycle behind a read header cut after one word: sent 2001 0000 b4f2 351b, came back FULL 2001 0000 0000 0009, expected 2001 0000 a000 0001
    [64933217] ERROR DR-24: read of 2 from 0000 one idle cycle behind a read header cut after one word: sent 2002 0000 ab54 7102 3760, came back FULL 2002 0000 a001 0000 0009, expected 2002 0000 a000 a001 0001
    [65193217] ERROR DR-24: read of 8 from 0000 one idle cycle behind a read header cut after one word: sent 2008 0000 d86d 809d 16dc 95f1 289a 284b acdb 0942 39d0, came back FULL 2008 0000 a001 a002 a003 a004 a005 a006 a007 0000 0009, expected 2008 0000 a000 a001 a002 a003 a004 a005 a006 a007 0001
    [69923217] ERROR DR-24: read of 1 from 0000 one idle cycle behind a write header cut after one word: sent 2001 0000 e96f 6f7d, came back FULL 2001 0000 0000 0009, expected 2001 0000 a000 0001
    [70133217] ERROR DR-24: read of 2 from 0000 one idle cycle behind a write header cut after one word: sent 2002 0000 0fa2 eb3d 35ab, came back FULL 2002 0000 a001 0000 0009, expected 2002 0000 a000 a001 0001
    [70393217] ERROR DR-24: read of 8 from 0000 one idle cycle behind a write header cut after one word: sent 2008 0000 37c5 7eea 8897 5646 d96a f658 d5b4 391f e4ad, came back FULL 2008 0000 a001 a002 a003 a004 a005 a006 a007 0000 0009, expected 2008 0000 a000 a001 a002 a003 a004 a005 a006 a007 0001
    BENCH FAIL
    eco-bench-on-1.0: 6 errors, 6 of them DR-24 checks
    eco-bench-on-1.0: the 1.0 RTL fails the DR-24 checks of the patched bench, and no other

The release 1.0 RTL fails the six reads that follow a cut header after one
idle cycle, and only those. Each answers 0x0009, with every reply one slot
early and 0 in its last slot, which is the erratum that *Foraker-ELA
interface* (Erratum of release 1.0) states. The other 37 steps pass on 1.0
as well: the writes behind a cut header, every packet behind a packet cut
after its address word, the joined runs and the read two idle cycles
behind. With the RTL patch of release 1.1 the same bench passes all 43
steps, and ``make eco-bench`` passes all 12 entries.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - RTL
     - DR-24 steps failed
     - Reads one idle cycle behind a cut header
   * - Release 1.0
     - 6 of 43
     - 0x0009, data one slot early
   * - Release 1.1 (DR-24 patch)
     - 0 of 43
     - 0x0001, data of their own addresses

The target is not part of CI. It runs in the project's simulator only, and
was not run in Verilator.
