=====================
SLVT share per level
=====================

The requirements allow SLVT on at most 35% of the cells at each level.
Synthesis uses LVT and SLVT only in the modulator loop and RVT
elsewhere, and repair may swap cells of any flavor later in the flow.
``make vt-share`` counts the standard cells of each level's database by
the flavor suffix of their names (``_R``, ``_L``, ``_SL``) and fails a
level above the limit. Macros (the SRAMs and, at the top, the eight
tiles), tap cells, fill and decaps are not counted. Tie cells and clock
gates are. The top is counted on its own cells, without the tiles'.

The check ran on the placed databases of `place_taps31.rst`_, as of
commit 3f09731. Once the levels are routed, the same target counts
``6_final.odb`` with ``VT_STAGE=6_final``.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - RVT
     - LVT
     - SLVT
     - Counted
     - SLVT share
     - Not counted
   * - dstx_tile
     - 17,747
     - 1,958
     - 472
     - 20,177
     - 2.3%
     - 906 taps
   * - dstx_top
     - 22,518
     - 367
     - 155
     - 23,040
     - 0.7%
     - 5,244 taps, 16 macros

Both levels pass, in 1.2 s for the two. Over the whole block, eight
tiles and the top, the share is 3,931 of 184,456 cells, or 2.1%.

To see it fail, the limit was set to 1% in a folder of its own::

  make -k vt-share VT_LIMIT=1 VT_OUT=build/vt_share/limit1

The tile failed and the top passed, and make ended with an error::

  SLVT      472    2.3%
  VT FAIL SLVT share 2.3% is over the limit of 1%
  ...
  SLVT      155    0.7%
  VT PASS SLVT share 0.7%, limit 1%

.. _place_taps31.rst: place_taps31.rst
