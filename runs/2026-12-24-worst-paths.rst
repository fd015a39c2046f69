Worst setup paths of the routed database
========================================

All 307 endpoints that miss setup at slow on the routed database of the
closure run (route-2, the flow's extraction, which read the same -0.817 ns
as signoff-2) lie in the label table. Grouped by start point:

::

    failing endpoints 307 total -70.819
      end unit u_label_table      307  tns -70.819
      start u_labeler.prev_write_label[*]$_DFF_P_                          177
      start u_labeler.dec_loser[*]$_DFF_P_                                  88
      start u_label_table.scan_label[*]$_DFFE_PN1P_                          9
      start u_label_table.pass_pair[*]$_DFFE_PN0P_                           8
      start u_label_table.in_use[*]$_DFF_PN0_                                7
      start u_label_table.out_busy_label[*]$_DFFE_PN0P_                      7
      start u_label_table.u_equiv.a_read_data[*]$_DFFE_PP_                   6
      start u_label_table.map_reset$_DFFE_PN0P_                              3
      start u_label_table.equiv_a_address[*]$_DFF_PN0_                       1
      start u_label_table.scan_label[*]$_DFFE_PN0P_                          1

The 20 worst, by start point, end point and slack (ns)::

    u_labeler.prev_write_label[0]/Q       u_label_table.seeded[134]/D         -0.817
    u_label_table.pass_pair[0]/Q      u_label_table.pair_retiring[0]/D    -0.813
    u_labeler.prev_write_label[0]/Q       u_label_table.in_use[134]/D         -0.688
    u_label_table.pass_pair[0]/Q      u_label_table.pair_closing[0]/D     -0.680
    u_labeler.prev_write_label[3]/Q       u_label_table.in_use[171]/D         -0.678
    u_label_table.pass_pair[0]/Q      u_label_table.pair_retiring[1]/D    -0.673
    u_labeler.prev_write_label[0]/Q       u_label_table.touched[134]/D        -0.645
    u_labeler.prev_write_label[3]/Q       u_label_table.seeded[187]/D         -0.620
    u_labeler.prev_write_label[3]/Q       u_label_table.seeded[25]/D          -0.575
    u_labeler.prev_write_label[0]/Q       u_label_table.seeded[62]/D          -0.574
    u_labeler.prev_write_label[0]/Q       u_label_table.seeded[246]/D         -0.554
    u_labeler.prev_write_label[3]/Q       u_label_table.seeded[251]/D         -0.552
    u_labeler.prev_write_label[0]/Q       u_label_table.in_use[14]/D          -0.550
    u_labeler.prev_write_label[0]/Q       u_label_table.seeded[14]/D          -0.545
    u_labeler.prev_write_label[0]/Q       u_label_table.in_use[62]/D          -0.542
    u_labeler.prev_write_label[3]/Q       u_label_table.touched[111]/D        -0.535
    u_labeler.prev_write_label[3]/Q       u_label_table.in_use[187]/D         -0.532
    u_labeler.prev_write_label[0]/Q       u_label_table.touched[230]/D        -0.530
    u_labeler.prev_write_label[3]/Q       u_label_table.in_use[25]/D          -0.529
    u_labeler.prev_write_label[3]/Q       u_label_table.touched[25]/D         -0.527

Reading the worst path (``report_checks -fields {cap slew fanout}``)::

                                0.000    0.000   clock clk (rise edge)
                                2.484    2.484   clock network delay (propagated)
                       0.051    0.000    2.484 ^ u_labeler.prev_write_label[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
         2    0.019    0.125    0.407    2.891 v u_labeler.prev_write_label[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    0.006    0.073    0.692    3.583 v hold20850/X (sg13g2_dlygate4sd3_1)
         4    0.202    0.526    0.509    4.092 v fanout15353/X (sg13g2_buf_2)
         5    0.169    0.159    0.352    4.444 v load_slew15355/X (sg13g2_buf_8)
         2    0.154    0.965    0.838    5.281 ^ u_label_table._5777_/Y (sg13g2_inv_1)
         8    0.166    1.050    1.062    6.343 ^ fanout13909/X (sg13g2_buf_1)
         4    0.062    0.932    1.168    7.511 v u_label_table._19538_/Y (sg13g2_nand3_1)
         3    0.068    0.135    0.442    7.953 v max_cap11958/X (sg13g2_buf_4)
         2    0.018    0.556    0.497    8.450 ^ u_label_table._19929_/Y (sg13g2_nor4_1)
         2    0.104    1.001    1.075    9.525 v u_label_table._20242_/Y (sg13g2_nand2_1)
         3    0.045    0.721    0.930   10.455 ^ u_label_table._20243_/Y (sg13g2_nor2_1)
         1    0.006    0.179    0.313   10.768 v u_label_table._20245_/Y (sg13g2_a21oi_1)
         1    0.005    0.181    0.199   10.968 ^ u_label_table._20246_/Y (sg13g2_nor3_1)
                       0.181    0.000   10.968 ^ u_label_table.seeded[134]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

Three causes add up on this class:

* A hold buffer (``hold20850``, ``sg13g2_dlygate4sd3_1``, 0.69 ns) sits
  right at ``prev_write_label[0]``. The same register drives the write data
  of the previous-line SRAM (``B_DIN``), whose hold check needed the delay,
  and the hold repair put it on the register's output, so every flag path
  pays it too.
* Weak cells on long nets inside the label table: ``_5777_`` (``inv_1``)
  drives 154 fF at 0.97 ns of transition and ``fanout13909`` (``buf_1``)
  166 fF at 1.05 ns, below the flow's 1.2 ns limit.
* The 8-bit label is decoded into 256 flag enables next to the flags, so a
  decode of eight levels spans the table (about 1.1 to 1.8 mm).

The repair round on the extracted database sized up 120 cells and read
-0.056 ns before its reroute (``runs/2026-12-24-closure.rst``). The next
steps, in this order: put the hold delay on the SRAM's ``B_DIN`` branch
alone (``insert_buffer -load_pins`` in place of the driver-side repair),
and, with this report as the reason, an RTL change that registers the
one-hot write enables (``label_hit`` and ``loser_hit``) one stage earlier
in the labeler, so the decode no longer lies between the label register and
the flags. The second needs bench, gate simulation, equivalence and mutants
again.

Commands: an OpenROAD session on ``8_route.odb`` with ``read_kit_libs``,
``constraints/kdet_func.sdc`` and ``read_stage_spef`` of the flow's
``8_route.spef``; ``report_checks -group_path_count 1000 -endpoint_path_count 1
-format summary`` grouped by unit and start point.
