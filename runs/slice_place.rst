Slice placement: macro pairs and the first placed timing
========================================================

The first two placements of the slice ran the whole flow from the floorplan
to detailed placement at ``QUEUE_DEPTH`` 8, at the slow corner with ideal
clocks.

.. image:: slice_place.png
   :width: 600

Macro pairs
-----------

The first macro stage paired the SRAMs by the nets that their pins share.
Each copy has its own write address and mask select, so the pairs came out as
neighbouring banks of one copy, which share 8 nets (the read address and the
write data), and the two flow tables shared none. The pairing now counts the
cells within two nets of each macro, over nets of at most four pins. The two
copies of each bank then share 320 cells (the drain's read data select and
the write selects fed by one bank queue), and the two flow tables 455.

Timing
------

.. list-table::
   :header-rows: 1

   * - Run
     - Pairs
     - WNS after global placement
     - WNS placed
     - TNS placed
     - Utilization placed
     - Cells
   * - ``slice_place_pin_pairs``
     - banks of one copy
     - -169.3 ps
     - -35.1 ps
     - -186.5 ps
     - 55.1%
     - 30,267
   * - ``slice_place_cell_pairs``
     - the two copies of a bank
     - -117.2 ps
     - -20.9 ps
     - -109.2 ps
     - 54.8%
     - 29,878

The RTL of the drain, the FIFOs and the flow path changed between the two
runs, so the gain is not the pairing's alone. In both runs every path that
fails ends at an SRAM enable and starts at the ``dr_ready`` port:

.. code-block:: text

   Startpoint: dr_ready (input port clocked by core_clk)
   Endpoint: g_copy[0].g_bank[0].u_ram/u_macro
                       500.0  500.0 v input external delay
      3   11.1   69.0   38.4  538.4 v dr_ready (in)
      2    1.3   45.6   29.0  567.4 ^ u_drain/_2030_/Y (OAI22x1_ASAP7_75t_SL)
      2    3.1   23.5   26.3  593.7 ^ u_drain/_2135_/Y (AND2x2_ASAP7_75t_SL)
      2    2.8   29.0   19.1  613.0 v u_drain/_2138_/Y (NOR3x2_ASAP7_75t_SL)
      2    3.2   15.6   25.7  639.0 v u_drain/_2157_/Y (AND2x4_ASAP7_75t_SL)
      4   14.7   35.5   27.9  667.8 v _4164_/Y (AND2x4_ASAP7_75t_SL)
      2    2.0   21.0   29.5  714.0 v _4214_/Y (AND3x1_ASAP7_75t_SL)
      1   11.5   58.7   54.7  769.0 v _4215_/Y (AO221x2_ASAP7_75t_SL)
                 48.3   10.2  779.2 v g_copy[0].g_bank[0].u_ram/u_macro/wen_in
                      -50.0  758.3   library setup time
                             -20.9   slack (VIOLATED)

The port is used before any register: seven cells lie between ``dr_ready``
and the write enables, read enables and table enables, 12 endpoints in all.
With the port's budget of 500 ps outside the slice, the 279 ps from the pin
and the SRAM's 50 ps setup don't fit. Every other endpoint meets timing, the
nearest at +1.6 ps (``u_drain/return_kind[1]``). Registering ``dr_ready`` in
the drain, as the interface requires of every port, removes these paths.

Other figures of the second run
-------------------------------

A global route of the placed database on M2 to M6, made outside the flow to
judge the channels, found no overflow: M3 was 35% used, M4 19%, M5 14% and M6
3%. The SLVT share was 0.2%. The CI checks and ``signoff run --early`` (with
port entries for the slice's budgets in a scratch configuration) passed.
Hold, the clock tree, routing and DRC were not run.
