r15: power before clock gating
==============================

Release 1.0 (run r14, commit e491693) draws 67.3 mW on the workload at the
typical corner by sign-off's power check, 47.9 mW internal and 19.4 mW
switching. Release 1.1 is to reach 47 mW by clock gating and enables. This
record breaks the r14 figure down by part, unit and register group, as the
baseline that the work starts from.

The tables were printed in r14's build folder by
``python3 scripts/power_table.py --tsv build/signoff/stap/power/instances.tsv --netlist build/stap/final/stap.v --min-mw 0.1``,
and the last column of the group table was added by hand from the RTL.

The script reads sign-off's power of every instance and the final netlist,
and charges the power as follows:

- The clock network is every cell on a clock net from ``core_clk`` through
  buffers and the clock gates to the register and SRAM clock pins, gates
  included. A clock cell is shared among the units and groups below it by
  their number of clock pins.
- A logic cell is charged to the units (and groups) of the registers, SRAMs
  and clock gates that its output cone reaches, split evenly among them. A
  clock gate's enable counts for the registers behind the gate. The 137
  output buffers, whose cones reach ports only, are charged to the registers
  that feed them.
- Flops go by their RTL name, and the lanes are summed in the group table.
  The 18 scan lockup latches have no RTL name and form a row of their own.

Parts and units
---------------

The parts agree with sign-off's own split (sequential 35.44, clock 14.65,
combinational 14.45 and macros 2.76 mW).

.. table:: Power by part

   ======================  =======  =============  ==============  ============  ==========  =========
   Part                      Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Share (%)
   ======================  =======  =============  ==============  ============  ==========  =========
   Flops and latches         5,563         33.066           2.371         0.004      35.441       52.7
   Clock network             1,183          7.368           7.280         0.000      14.648       21.8
   Logic                    45,463          4.746           9.696         0.006      14.447       21.5
   SRAMs                         5          2.754           0.010         0.000       2.765        4.1
   Fill and antenna cells   69,388          0.000           0.000         0.000       0.000        0.0
   ----------------------  -------  -------------  --------------  ------------  ----------  ---------
   Macro in all            121,602         47.934          19.356         0.011      67.301      100.0
   ======================  =======  =============  ==============  ============  ==========  =========

In the unit table, "rest" is the lane's own registers outside the named
sub-units: input and sample registers, strobes, delay-line control, squarer,
history, partial sums, energy, and the error and step registers. Lane 0 has
fewer weight registers because its reference tap is fixed.

.. table:: Power by unit

   ======================================  =========  ==========  ==========  ==========  =========  ==========
   Unit                                    Registers  Flops (mW)  Clock (mW)  Logic (mW)  SRAM (mW)  Total (mW)
   ======================================  =========  ==========  ==========  ==========  =========  ==========
   u_slot                                         64       0.391       0.167       0.036      0.000       0.593
   u_config                                       76       0.464       0.200       0.139      0.000       0.804
   u_mask_line, u_mask                           105       0.618       0.281       0.061      0.928       1.887
   --------------------------------------  ---------  ----------  ----------  ----------  ---------  ----------
   g_lane[0] u_cmul                              176       1.546       0.413       1.583      0.000       3.542
   g_lane[0] u_weights                           246       1.661       0.583       0.641      0.000       2.884
   g_lane[0] u_detector                          111       0.615       0.327       0.151      0.000       1.092
   g_lane[0] u_cfg                                43       0.253       0.145       0.033      0.000       0.430
   g_lane[0] u_dly_ram                            24       0.138       0.066       0.011      0.459       0.675
   g_lane[0] rest                                421       2.556       1.094       0.772      0.000       4.421
   g_lane[0] in all                            1,021       6.768       2.627       3.191      0.459      13.044
   --------------------------------------  ---------  ----------  ----------  ----------  ---------  ----------
   g_lane[1] u_cmul                              176       1.547       0.445       1.554      0.000       3.546
   g_lane[1] u_weights                           382       2.345       0.899       0.702      0.000       3.946
   g_lane[1] u_detector                          111       0.615       0.301       0.158      0.000       1.074
   g_lane[1] u_cfg                                43       0.250       0.145       0.035      0.000       0.429
   g_lane[1] u_dly_ram                            24       0.128       0.082       0.011      0.460       0.681
   g_lane[1] rest                                421       2.592       1.153       0.804      0.000       4.549
   g_lane[1] in all                            1,157       7.477       3.025       3.264      0.460      14.225
   --------------------------------------  ---------  ----------  ----------  ----------  ---------  ----------
   g_lane[2] u_cmul                              176       1.571       0.442       1.562      0.000       3.575
   g_lane[2] u_weights                           382       2.375       0.957       0.732      0.000       4.064
   g_lane[2] u_detector                          111       0.614       0.277       0.139      0.000       1.030
   g_lane[2] u_cfg                                43       0.259       0.116       0.036      0.000       0.410
   g_lane[2] u_dly_ram                            24       0.131       0.074       0.008      0.460       0.673
   g_lane[2] rest                                421       2.611       1.185       0.793      0.000       4.589
   g_lane[2] in all                            1,157       7.562       3.050       3.271      0.460      14.342
   --------------------------------------  ---------  ----------  ----------  ----------  ---------  ----------
   g_lane[3] u_cmul                              176       1.582       0.452       1.571      0.000       3.605
   g_lane[3] u_weights                           382       2.390       0.918       0.756      0.000       4.064
   g_lane[3] u_detector                          111       0.617       0.296       0.158      0.000       1.071
   g_lane[3] u_cfg                                43       0.257       0.164       0.035      0.000       0.456
   g_lane[3] u_dly_ram                            24       0.141       0.078       0.013      0.459       0.691
   g_lane[3] rest                                421       2.615       1.138       0.820      0.000       4.574
   g_lane[3] in all                            1,157       7.602       3.047       3.354      0.459      14.461
   --------------------------------------  ---------  ----------  ----------  ----------  ---------  ----------
   u_combiner                                    479       2.538       1.224       0.272      0.000       4.035
   u_solver                                      256       1.379       0.731       0.090      0.000       2.201
   top: output, epoch and reset registers         73       0.531       0.175       0.769      0.000       1.476
   registers added in layout                      18       0.111       0.122       0.000      0.000       0.232
   --------------------------------------  ---------  ----------  ----------  ----------  ---------  ----------
   Macro in all                                5,563      35.441      14.648      14.447      2.765      67.301
   ======================================  =========  ==========  ==========  ==========  =========  ==========

Clock power
-----------

The clock network draws 14.65 mW in 1,183 cells (1,178 buffers and five
gates), 7.37 mW internal and 7.28 mW switching. Of this, 9.71 mW is in the
leaf buffers that drive clock pins and 4.94 mW in the trunk and branches
above them. The free-running tree takes 3.61 mW for 1,192 clock pins (the
centre with the mask SRAM, and in the lanes the input registers, strobes,
sample pointer and ``u_cfg``). Each lane's gated branch takes 2.30 to
2.73 mW (10.40 mW for the four), and the solver's 0.64 mW. The five gates
draw 8 to 11 uW each and stay open through the workload, because every lane
and the solver are enabled. Beyond the network,
the flops' internal power (33.0 mW) goes almost all with their clock pins.
Flops whose output never toggled in the workload, such as the lane settings
``u_cfg.thresh``, draw 6.0 uW each, against a median of 5.4 uW over all
5,545 flops.

Register groups
---------------

A group is a register without its bit index, summed over the lanes that have
it. "Enable" means the RTL loads the register under a condition, which
synthesis builds as a hold path in front of a flop that is clocked in every
cycle. For the SRAM rows the Flops column holds the macro's own power.

The last column gives the cycles of the six-cycle slot in which the group
loads new data that is later used, read from the RTL at TAPS 2 and full rate.
Cycle 0 is the cycle in which the sample is accepted. A load in cycle 6 to 11
of a slot is given as cycle 0 to 5 of the next slot, so "odd" often marks the
update work of the even slot before it. "even" and "odd" limit a cycle to the
even or odd slot of each pair. In every other cycle the group is clocked
without taking used data, and "none" means that no used data comes during
the stream.

.. table:: Power by register group

   ==============================================  =====  =====  ======  ==========  ==========  ==========  ==========  =======================
   Register                                        Lanes   Bits  Enable  Flops (mW)  Clock (mW)  Logic (mW)  Total (mW)  Used loads (slot cycle)
   ==============================================  =====  =====  ======  ==========  ==========  ==========  ==========  =======================
   u_lane.u_cmul.prod_imag                             4    116      no       1.052       0.290       1.751       3.093  3, 4; 5 even; 0 odd
   u_lane.u_cmul.prod_real                             4    116      no       1.060       0.305       1.709       3.074  3, 4; 5 even; 0 odd
   u_lane.u_cmul.prod_common                           4    116      no       1.075       0.293       1.670       3.038  3, 4; 5 even; 0 odd
   u_lane.u_dly_ram.u_dly (SRAM)                       4                      1.837       0.044       0.031       1.913  read 1, write 2
   u_lane.u_weights.delta_i                            4    104      no       0.917       0.237       0.753       1.906  1, 2 odd
   u_lane.u_weights.delta_q                            4    104      no       0.903       0.245       0.734       1.883  1, 2 odd
   u_lane.psum_q                                       4    124     yes       0.832       0.320       0.724       1.876  4, 5
   u_lane.psum_i                                       4    124     yes       0.829       0.314       0.646       1.789  4, 5
   u_lane.u_weights.grad_hold_q                        4    116      no       1.132       0.298       0.274       1.703  0, 1 odd
   u_lane.u_weights.grad_hold_i                        4    116      no       1.112       0.302       0.214       1.629  0, 1 odd
   u_lane.square_now                                   4     92      no       0.705       0.238       0.566       1.509  1, 2, 3, 4
   u_lane.u_detector.floor                             4    128     yes       0.672       0.344       0.233       1.249  5
   u_lane.u_detector.difference                        4    132     yes       0.699       0.342       0.156       1.197  4
   epoch_out                                                 32      no       0.291       0.080       0.744       1.115  every cycle
   u_lane.u_cmul.op_common                             4     68      no       0.565       0.166       0.277       1.009  2, 3; 4, 5 even
   u_lane.u_weights.next_q[1]                          4    104     yes       0.511       0.250       0.214       0.975  3 odd
   u_lane.energy                                       4    104     yes       0.581       0.286       0.105       0.972  0 odd
   u_mask.u_sram (SRAM)                                                       0.928       0.018       0.019       0.965  read 0, 1, write 5
   u_lane.u_weights.next_i[1]                          4    104     yes       0.507       0.247       0.201       0.954  3 odd
   u_lane.hist_power[0]                                4     96     yes       0.523       0.235       0.149       0.907  5
   u_lane.power                                        4     96     yes       0.525       0.241       0.137       0.903  3
   u_lane.square_prev                                  4     92      no       0.665       0.238       0.000       0.903  2, 4
   u_lane.u_cmul.op_real_b                             4     52      no       0.467       0.122       0.300       0.890  2, 3; 4, 5 even
   u_lane.u_cmul.op_imag_b                             4     52      no       0.460       0.122       0.284       0.866  2, 3; 4, 5 even
   u_lane.hist_power[1]                                4     96     yes       0.520       0.239       0.052       0.812  5 even
   u_lane.u_dly_ram.read_data                          4     96      no       0.538       0.256       0.012       0.807  2
   u_lane.u_cmul.op_real                               4     64      no       0.542       0.151       0.104       0.797  2, 3; 4, 5 even
   u_lane.u_cmul.op_imag                               4     64      no       0.533       0.158       0.104       0.795  2, 3; 4, 5 even
   u_lane.u_weights.g_tap[1].g_adaptive.value_q        4    104     yes       0.514       0.248       0.024       0.786  4 even, on a commit
   u_lane.u_weights.g_tap[1].g_adaptive.value_i        4    104     yes       0.511       0.242       0.028       0.780  4 even, on a commit
   u_lane.pin_q                                        4     48      no       0.477       0.158       0.102       0.737  5
   u_lane.pin_i                                        4     48      no       0.471       0.160       0.092       0.723  5
   u_lane.u_weights.next_q[0]                          3     78     yes       0.390       0.185       0.142       0.717  2 odd
   u_lane.u_weights.next_i[0]                          3     78     yes       0.384       0.185       0.139       0.708  2 odd
   u_lane.u_cfg.pulse_count                            4     64     yes       0.371       0.214       0.048       0.634  4, on a detection
   u_lane.u_cmul.op_common_b                           4     48      no       0.424       0.122       0.080       0.626  2, 3; 4, 5 even
   u_lane.u_weights.g_tap[0].g_adaptive.value_q        3     78     yes       0.389       0.185       0.018       0.593  4 even, on a commit
   u_lane.u_weights.g_tap[0].g_adaptive.value_i        3     78     yes       0.383       0.180       0.024       0.588  4 even, on a commit
   u_lane.err_work_q                                   4     64     yes       0.321       0.181       0.060       0.562  0 even
   u_lane.err_work_i                                   4     64     yes       0.319       0.182       0.061       0.562  0 even
   u_lane.u_weights.g_tap[1].g_adaptive.rounded_q      4     64     yes       0.317       0.158       0.021       0.496  4 even, on a commit
   u_lane.u_weights.g_tap[1].g_adaptive.rounded_i      4     64     yes       0.312       0.157       0.020       0.489  4 even, on a commit
   u_lane.cycle_even                                   4     36      no       0.270       0.163       0.008       0.440  every cycle (strobes)
   u_lane.sample_i                                     4     48     yes       0.278       0.115       0.040       0.432  0
   u_lane.sample_q                                     4     48     yes       0.272       0.118       0.041       0.432  0
   u_lane.hist_i[0]                                    4     48     yes       0.254       0.122       0.030       0.406  5
   u_lane.hist_i[2]                                    4     48     yes       0.251       0.120       0.030       0.401  5 odd
   u_lane.hist_i[1]                                    4     48     yes       0.252       0.119       0.029       0.400  5
   u_lane.hist_q[0]                                    4     48     yes       0.249       0.116       0.031       0.396  5
   u_lane.hist_q[2]                                    4     48     yes       0.247       0.119       0.026       0.392  5 odd
   u_lane.hist_q[1]                                    4     48     yes       0.248       0.117       0.025       0.390  5
   u_lane.u_weights.g_tap[0].g_adaptive.rounded_i      3     48     yes       0.242       0.122       0.014       0.378  4 even, on a commit
   u_lane.u_weights.g_tap[0].g_adaptive.rounded_q      3     48     yes       0.246       0.115       0.015       0.376  4 even, on a commit
   u_lane.cycle                                        4     24      no       0.210       0.104       0.016       0.330  every cycle (strobes)
   u_lane.u_detector.freeze_count                      4     32     yes       0.188       0.091       0.049       0.328  4
   u_lane.u_detector.post_count                        4     32     yes       0.189       0.089       0.048       0.326  4
   u_lane.ram_addr                                     4     32     yes       0.175       0.083       0.053       0.311  0, 1
   u_lane.u_detector.freeze_guard                      4     32     yes       0.191       0.093       0.024       0.307  none (0 after a write)
   u_lane.u_cfg.thresh                                 4     32     yes       0.191       0.113       0.001       0.304  none (writes only)
   u_lane.u_cfg.post_guard                             4     32     yes       0.191       0.106       0.001       0.298  none (writes only)
   u_lane.u_detector.post_guard                        4     32     yes       0.190       0.092       0.017       0.298  none (0 after a write)
   u_lane.u_detector.thresh                            4     32     yes       0.192       0.088       0.018       0.297  none (0 after a write)
   u_combiner.part_i[0]                                      31     yes       0.175       0.100       0.022       0.297  0
   u_combiner.part_q[0]                                      31     yes       0.172       0.095       0.025       0.292  0
   u_lane.u_cfg.freeze_guard                           4     32     yes       0.193       0.098       0.000       0.291  none (writes only)
   u_lane.write_ptr                                    4     32     yes       0.159       0.107       0.014       0.280  0
   u_combiner.part_q[3]                                      31     yes       0.162       0.090       0.023       0.275  0
   u_lane.write_addr                                   4     32     yes       0.160       0.087       0.026       0.273  0
   u_combiner.part_q[1]                                      31     yes       0.161       0.088       0.018       0.267  0
   u_combiner.total_q                                        33      no       0.174       0.075       0.015       0.263  2
   u_combiner.pair_q[0]                                      32      no       0.171       0.072       0.019       0.263  1
   u_combiner.total_i                                        33      no       0.173       0.072       0.017       0.262  2
   u_combiner.part_i[3]                                      31     yes       0.162       0.084       0.017       0.262  0
   u_combiner.part_i[2]                                      31     yes       0.161       0.086       0.013       0.260  0
   u_combiner.pair_i[1]                                      32      no       0.169       0.074       0.015       0.258  1
   u_combiner.part_q[2]                                      31     yes       0.159       0.078       0.019       0.256  0
   u_combiner.part_i[1]                                      31     yes       0.160       0.080       0.014       0.255  0
   u_combiner.pair_i[0]                                      32      no       0.167       0.071       0.015       0.253  1
   u_combiner.pair_q[1]                                      32      no       0.165       0.074       0.014       0.252  1
   scan_lockup                                               18      no       0.111       0.122       0.000       0.232  none (scan only)
   u_solver.energy_sum                                       27      no       0.144       0.073       0.010       0.227  3 odd
   u_solver.energy_pair[0]                                   27      no       0.145       0.071       0.011       0.226  2 odd
   u_solver.energy_pair[1]                                   27      no       0.145       0.068       0.010       0.224  2 odd
   u_solver.lane_energy[1]                                   26      no       0.139       0.074       0.004       0.217  1 odd
   u_lane.step_work                                    4     24     yes       0.130       0.062       0.024       0.216  0 even
   u_solver.lane_energy[0]                                   26      no       0.141       0.070       0.003       0.215  1 odd
   u_solver.lane_energy[2]                                   26      no       0.139       0.070       0.003       0.211  1 odd
   u_lane.step_hold                                    4     24     yes       0.133       0.062       0.015       0.210  0 odd
   u_solver.lane_energy[3]                                   26      no       0.140       0.067       0.003       0.210  1 odd
   u_solver.err_i                                            16     yes       0.078       0.056       0.004       0.139  4 odd
   u_combiner.out_q                                          16     yes       0.088       0.038       0.012       0.138  3
   u_combiner.out_i                                          16     yes       0.089       0.035       0.013       0.137  3
   u_solver.err_q                                            16     yes       0.078       0.053       0.005       0.136  4 odd
   out_q                                                     16     yes       0.085       0.038       0.011       0.133  3
   out_i                                                     16     yes       0.085       0.036       0.012       0.132  3
   u_slot.sample_count                                       16     yes       0.081       0.040       0.001       0.122  0
   u_lane.u_detector.floor_shift                       4     12     yes       0.072       0.030       0.011       0.113  none (0 after a write)
   u_config.cfg_out_data                                      8     yes       0.048       0.023       0.042       0.113  none (chain bytes only)
   u_lane.u_cfg.floor_shift                            4     12     yes       0.073       0.038       0.000       0.111  none (writes only)
   u_slot.phase                                              10      no       0.081       0.025       0.003       0.109  every cycle (strobes)
   u_config.addr_q                                            8     yes       0.047       0.019       0.038       0.105  none (chain bytes only)
   77 groups under 0.1 mW                                   324               1.998       0.899       0.391       3.288
   ----------------------------------------------  -----  -----  ------  ----------  ----------  ----------  ----------  -----------------------
   Macro in all                                           5,563              38.206      14.648      14.447      67.301
   ==============================================  =====  =====  ======  ==========  ==========  ==========  ==========  =======================

What was not checked
--------------------

- The column of used loads comes from reading the RTL. It was not measured
  in simulation.
- Sign-off takes its activity from a run without cell delays, so glitch power
  is left out of these figures, as it is of the 67.3 mW.
- The even split of logic and the clock split by clock pins are our choice,
  and a different rule would move power between units and groups but not
  change the parts.
- Given the same power table cut off at 4,000,000 bytes, the script stops
  with ``instances.tsv:78000: 2 fields, 6 expected`` and exit status 1, and
  prints no table.
