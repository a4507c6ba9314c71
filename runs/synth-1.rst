First synthesis
===============

The first synthesis ran on the complete RTL with ``HB2_TAPS`` at its planned 63, through
``make synth`` (Yosys hierarchical synthesis with the ABC area script, IHP SG13G2 typical
Liberty for mapping). It took 2 minutes 38 seconds. The cell count by unit comes from
``flow/scripts/cells_by_unit.tcl``, which reads ``1_synth.odb`` and groups instances by the
first level of their names. Cells are flip-flops plus logic; buffers and tie cells are
counted apart, as the floorplan step removes the synthesis buffers.

.. list-table:: Cells by unit, ``HB2_TAPS`` = 63
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Logic
     - Buffers
     - Cell area (um2)
     - Plan (cells)
   * - ``u_tree0`` .. ``u_tree7`` (each)
     - 2,843
     - 446
     - 2,397
     - 142
     - 43,186
     - 1,600
   * - ``u_hb2``
     - 10,804
     - 1,552
     - 9,252
     - 520
     - 158,310
     - 7,500
   * - ``u_hb1``
     - 4,645
     - 510
     - 4,135
     - 123
     - 62,992
     - 2,500
   * - ``u_cic``
     - 4,060
     - 416
     - 3,644
     - 144
     - 51,854
     - 2,500
   * - ``u_estimator``
     - 3,462
     - 974
     - 2,488
     - 217
     - 70,818
     - 3,000
   * - ``u_use_count``
     - 1,995
     - 258
     - 1,737
     - 101
     - 29,007
     - 600
   * - ``u_stat_sync``
     - 1,807
     - 460
     - 1,347
     - 146
     - 33,162
     - 500 with ``u_cfg_sync``
   * - ``u_correlator``
     - 1,736
     - 459
     - 1,277
     - 71
     - 33,782
     - 1,500
   * - ``u_fifo``
     - 980
     - 310
     - 670
     - 63
     - 21,352
     - 600
   * - ``u_regs``
     - 511
     - 56
     - 455
     - 41
     - 6,713
     - 1,500
   * - ``u_pack``
     - 345
     - 90
     - 255
     - 15
     - 6,338
     - 400
   * - ``u_axis``
     - 261
     - 65
     - 196
     - 21
     - 4,908
     - 300
   * - ``u_dly``
     - 202
     - 144
     - 58
     - 0
     - 7,637
     - 400
   * - ``u_cfg_sync``
     - 183
     - 52
     - 131
     - 7
     - 3,603
     - (above)
   * - ``u_bcast``
     - 180
     - 180
     - 0
     - 0
     - 8,818
     - 300
   * - ``u_capture``
     - 161
     - 137
     - 24
     - 0
     - 6,942
     - 400
   * - ``u_occ_mod``, ``u_occ_h``
     - 27, 32
     - 7, 10
     - 20, 22
     - 0
     - 566, 717
     - 100 for both
   * - Total
     - 54,135
     - 9,248
     - 44,887
     - 2,621
     - 853,009
     - 34,900

The totals line of the report reads::

    total                    54135    9248   44887    2621     27      7       853009

The design came out at 1.69 times the planned 32,000 cells and 1.55 times the corrected
estimate of 34,900, with 853,000 um2 of cells against the 750,000 um2 in the floorplan
estimate. The correction trees account for most of the difference (22,700 cells for eight
against 12,800 planned), followed by the two halfbands, the CIC and ``use_count``. A sixth of
the cells are flip-flops, so scan replacement adds about 15% to the cell area. The count is
below the sign-off ceiling (1.5 times the locked 64,000 cells), but the planned size does not
hold.

After this run ``HB2_TAPS`` was set to 47 in the RTL. The synthesis of that RTL (in
``place-2``, which also has later edits in HB1) gives 52,409 cells and 822,509 um2, with HB2
at 8,648 cells, so the shorter halfband saved 2,156 cells. The trees, the CIC and HB1 are
where further size would have to come from; the flow leaves the RTL alone.
