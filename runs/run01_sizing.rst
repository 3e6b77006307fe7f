Run 01: sizing WINDOWS at the first synthesis
=============================================

The flow's synthesis (``make synth``, Yosys, mapped for delay at ``ss_100C_1v60``) was run on the
complete RTL with each accepted value of ``WINDOWS``. Counts include the ten SRAM instances and the
clock gates, before scan.

.. list-table::
   :header-rows: 1

   * - WINDOWS
     - cells
     - ``ecap_gate`` (8)
     - ``ecap_window`` (all)
   * - 2
     - 36,676
     - 3,680
     - 5,632
   * - 3
     - 41,155
     - 5,232
     - 8,448
   * - 4
     - 49,792
     - 11,168
     - 11,264
   * - 5
     - 52,824
     - 11,408
     - 14,080
   * - 6
     - 56,752
     - 12,432
     - 16,896

``WINDOWS = 2`` comes nearest the planned 38,000 cells and is the build's value. The plan had
estimated 35,000 cells at 4, but each window maps to about 350 cells where the plan allowed 250,
and the gate grows from 460 cells per channel at 2 windows to 1,396 at 4. The cause of that step in
the gate was not analysed. Two windows per channel still carry the
workload (windows every 1,100 cycles, records packed in about 1,090), because a window is freed as
soon as its packer takes the record. The bench reads ``WINDOWS`` from ``PARAMS`` and passed at 4
and 6 as well.

Cells per unit at ``WINDOWS = 2`` after the RTL changes up to commit 99a8376 (``make synth``):

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
   * - ``ecap_packer``
     - 8
     - 14,751
   * - ``ecap_window``
     - 16
     - 5,632
   * - ``ecap_gate``
     - 8
     - 3,680
   * - ``ecap_ahb_regs``
     - 1
     - 3,099
   * - ``ecap_trigger_rx``
     - 1
     - 2,636
   * - ``ecap_delay_line``
     - 8
     - 1,816
   * - ``ecap_commit``
     - 1
     - 1,298
   * - ``ecap_timebase``
     - 1
     - 974
   * - ``ecap_record_buffer``
     - 1
     - 758
   * - ``ecap_cfg_cdc``
     - 1
     - 730
   * - ``ecap_link_out``
     - 1
     - 650
   * - ``nemesia_ecap`` (port registers)
     - 1
     - 324
   * - ``ecap_sample_in``
     - 8
     - 264
   * - wrappers (clock gates, synchronizers, SRAMs)
     - 110
     - 121
   * - total
     -
     - 36,733
