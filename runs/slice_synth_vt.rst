Slice synthesis: threshold voltage mix
======================================

The first synthesis of the slice at ``QUEUE_DEPTH`` 8 let ABC choose among
LVT, RVT and SLVT cells (``ASAP7_USE_VT = LVT RVT SLVT``). It mapped 41.5% of
the cells to SLVT, against the specification's limit of 28%:

.. code-block:: text

   L      5608  20.7%
   R     10271  37.8%
   SL    11267  41.5%
   all   27146

ABC maps for delay and takes the fastest flavour wherever a path is short of
the clock, so the share can't be steered from the synthesis script. SLVT was
therefore added to ``DONT_USE_CELLS`` for synthesis only, and the placement
stages leave it free, so that ``repair_timing`` swaps single cells to SLVT
where a path needs it.

.. list-table::
   :header-rows: 1

   * - Run
     - SLVT share after synthesis
     - WNS after synthesis
     - SLVT share placed
     - WNS placed
   * - SLVT free in synthesis
     - 41.5%
     - -101.1 ps
     - not placed
     - not placed
   * - SLVT barred in synthesis
     - 0%
     - -101.1 ps
     - 0.2%
     - -20.9 ps

The synthesis WNS is read with ideal clocks, without wires, after
``repair_design -pre_placement`` has buffered the nets that synthesis leaves
unbuffered. Both runs have the same worst path, from ``dr_ready`` through the
drain's control to the SRAM write enables, so the flavour made no difference
to it. The worst path inside the slice, from the skid head to a bank queue's
mask register, was -38.6 ps with SLVT free and -38.2 ps without it. The RTL
changed between the two runs, in the bank queue only.
