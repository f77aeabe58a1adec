rt_tile placement with timing repair and delay mapping
======================================================

Two placements of the tile at ``SLOTS`` = 7 with the eight-stage box
tester, both with ``repair_timing -setup`` added to ``flow/place.tcl`` (sizing,
Vt swap and buffering against the functional constraints at SS). They differ
only in the ABC script of ``flow/synth.tcl``.

With the stock script (``abc -D 846``) the tile missed by 108.5 ps, every
failing endpoint inside ``u_box_tester``::

  place:   u_box_tester.g_stage3[2]      22 endpoints, worst -108.5 ps
  place:   u_box_tester.g_stage2[0]      47 endpoints, worst -102.9 ps
  place: setup WNS -108.5 ps, TNS -19927.4 ps, hold WNS 18.4 ps
  place: 9.1% of the cells are SLVT (4848)

The stock script maps the prefix adders that synthesis builds back into
carry chains. The box tester's 25-bit plane sums mapped at about 1,050 ps
with it and 460 ps with the ``&nf`` mapper after choice computation
(``+strash;&get,-n;&st;&dch;&nf,-D,846;&put;buffer;upsize;dnsize``), which is
now the synthesis script. The tile then meets timing at placement::

  place: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 18.4 ps
  place: 7.3% of the cells are SLVT (3908)

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock script
     - ``&nf`` script
   * - Synthesized cells
     - not kept
     - 42,811
   * - Setup WNS, TNS
     - -108.5 ps, -19.9 ns
     - 0.0 ps, 0.0 ns
   * - Hold WNS (placement estimate)
     - 18.4 ps
     - 18.4 ps
   * - SLVT share
     - 9.1%
     - 7.3%
   * - Cell area, utilization
     - 
     - 7,988 um2, 64.4%

The clock is ideal at this stage, and hold is only the placement estimate.
The RTL of the tile was the working tree of the timing follow-up at 19:40,
not yet committed; the figures will be taken again on the committed RTL.
