.. Written by make eco-paths (eco/report_paths.tcl, eco/path_table.py) in run r24, on release 1.2's and the revision's databases

.. list-table:: Slack in ns through each changed net, release 1.2 / revision
   :header-rows: 1

   * - Net
     - Mode
     - Setup slow
     - Setup typ
     - Setup fast
     - Hold slow
     - Hold typ
     - Hold fast
   * - ``_00546_``
     - func
     - 7.298 / 6.814
     - 7.967 / 7.684
     - 8.338 / 8.160
     - 0.636 / 0.857
     - 0.369 / 0.509
     - 0.228 / 0.307
   * - ``_00546_``
     - shift
     - 48.039 / 47.556
     - 48.708 / 48.425
     - 49.079 / 48.901
     - 0.636 / 0.857
     - 0.369 / 0.509
     - 0.228 / 0.307
   * - ``_33657_``
     - func
     - 4.612 / 4.474
     - 6.301 / 6.221
     - 7.297 / 7.248
     - 1.152 / 1.263
     - 0.681 / 0.748
     - 0.424 / 0.463
   * - ``_33657_``
     - shift
     - 45.353 / 45.215
     - 47.042 / 46.962
     - 48.038 / 47.989
     - 1.152 / 1.263
     - 0.681 / 0.748
     - 0.424 / 0.463
   * - ``_33661_``
     - func
     - 6.066 / 5.656
     - 7.204 / 6.977
     - 7.845 / 7.728
     - 1.225 / 1.374
     - 0.734 / 0.828
     - 0.460 / 0.515
   * - ``_33661_``
     - shift
     - 46.807 / 46.397
     - 47.945 / 47.718
     - 48.586 / 48.469
     - 1.225 / 1.374
     - 0.734 / 0.828
     - 0.460 / 0.515
   * - ``_33665_``
     - func
     - 4.782 / 4.641
     - 6.447 / 6.364
     - 7.398 / 7.344
     - 1.147 / 1.292
     - 0.683 / 0.765
     - 0.426 / 0.473
   * - ``_33665_``
     - shift
     - 45.523 / 45.382
     - 47.188 / 47.105
     - 48.139 / 48.085
     - 1.147 / 1.292
     - 0.683 / 0.765
     - 0.426 / 0.473
   * - ``_41305_``
     - func
     - 5.580 / 4.919
     - 6.911 / 6.536
     - 7.671 / 7.445
     - 0.976 / 1.264
     - 0.581 / 0.749
     - 0.366 / 0.463
   * - ``_41305_``
     - shift
     - 46.321 / 45.660
     - 47.652 / 47.277
     - 48.412 / 48.186
     - 0.976 / 1.264
     - 0.581 / 0.749
     - 0.366 / 0.463
   * - ``eco_control_low``
     - func
     - absent / 6.458
     - absent / 7.441
     - absent / 7.988
     - absent / 1.465
     - absent / 0.880
     - absent / 0.540
   * - ``eco_control_low``
     - shift
     - absent / 47.199
     - absent / 48.182
     - absent / 48.729
     - absent / 1.465
     - absent / 0.880
     - absent / 0.540
   * - ``eco_control_low_n``
     - func
     - absent / 6.458
     - absent / 7.441
     - absent / 7.988
     - absent / 1.465
     - absent / 0.880
     - absent / 0.540
   * - ``eco_control_low_n``
     - shift
     - absent / 47.199
     - absent / 48.182
     - absent / 48.729
     - absent / 1.465
     - absent / 0.880
     - absent / 0.540
   * - ``eco_control_read``
     - func
     - absent / 6.458
     - absent / 7.441
     - absent / 7.988
     - absent / 1.419
     - absent / 0.852
     - absent / 0.520
   * - ``eco_control_read``
     - shift
     - absent / 47.199
     - absent / 48.182
     - absent / 48.729
     - absent / 1.419
     - absent / 0.852
     - absent / 0.520
   * - ``eco_irq_active_low_next``
     - func
     - absent / 4.876
     - absent / 6.493
     - absent / 7.425
     - absent / 0.781
     - absent / 0.459
     - absent / 0.285
   * - ``eco_irq_active_low_next``
     - shift
     - absent / 45.617
     - absent / 47.234
     - absent / 48.166
     - absent / 0.781
     - absent / 0.459
     - absent / 0.285
   * - ``eco_irq_next``
     - func
     - absent / 6.814
     - absent / 7.684
     - absent / 8.160
     - absent / 0.666
     - absent / 0.395
     - absent / 0.238
   * - ``eco_irq_next``
     - shift
     - absent / 47.556
     - absent / 48.425
     - absent / 48.901
     - absent / 0.666
     - absent / 0.395
     - absent / 0.238
   * - ``eco_read_data5``
     - func
     - absent / 4.919
     - absent / 6.536
     - absent / 7.445
     - absent / 1.042
     - absent / 0.618
     - absent / 0.375
   * - ``eco_read_data5``
     - shift
     - absent / 45.660
     - absent / 47.277
     - absent / 48.186
     - absent / 1.042
     - absent / 0.618
     - absent / 0.375
   * - ``eco_read_data5_n``
     - func
     - absent / 4.919
     - absent / 6.536
     - absent / 7.445
     - absent / 1.042
     - absent / 0.618
     - absent / 0.375
   * - ``eco_read_data5_n``
     - shift
     - absent / 45.660
     - absent / 47.277
     - absent / 48.186
     - absent / 1.042
     - absent / 0.618
     - absent / 0.375
   * - ``net11555``
     - func
     - untimed / untimed
     - untimed / untimed
     - untimed / untimed
     - untimed / untimed
     - untimed / untimed
     - untimed / untimed
   * - ``net11555``
     - shift
     - untimed / untimed
     - untimed / untimed
     - untimed / untimed
     - untimed / untimed
     - untimed / untimed
     - untimed / untimed
   * - ``net9349``
     - func
     - 6.535 / 6.488
     - 7.505 / 7.476
     - 8.055 / 8.035
     - 1.205 / 1.251
     - 0.695 / 0.723
     - 0.414 / 0.430
   * - ``net9349``
     - shift
     - untimed / untimed
     - untimed / untimed
     - untimed / untimed
     - untimed / untimed
     - untimed / untimed
     - untimed / untimed
   * - ``net9869``
     - func
     - 6.106 / 5.801
     - 7.240 / 7.071
     - 7.879 / 7.777
     - 1.147 / 1.272
     - 0.683 / 0.749
     - 0.426 / 0.462
   * - ``net9869``
     - shift
     - 46.847 / 46.542
     - 47.981 / 47.812
     - 48.620 / 48.518
     - 1.147 / 1.272
     - 0.683 / 0.749
     - 0.426 / 0.462
   * - ``u_core.u_spi_regs.irq_active_low``
     - func
     - absent / 7.463
     - absent / 8.050
     - absent / 8.392
     - absent / 0.558
     - absent / 0.330
     - absent / 0.195
   * - ``u_core.u_spi_regs.irq_active_low``
     - shift
     - absent / 48.204
     - absent / 48.791
     - absent / 49.133
     - absent / 0.558
     - absent / 0.330
     - absent / 0.195
   * - ``u_core.u_spi_regs.irq_enable\[2\]``
     - func
     - 6.857 / 6.849
     - 7.694 / 7.689
     - 8.163 / 8.161
     - 0.565 / 0.575
     - 0.333 / 0.339
     - 0.196 / 0.199
   * - ``u_core.u_spi_regs.irq_enable\[2\]``
     - shift
     - 47.598 / 47.590
     - 48.435 / 48.430
     - 48.904 / 48.902
     - 0.565 / 0.575
     - 0.333 / 0.339
     - 0.196 / 0.199
   * - ``u_core.u_spi_regs.u_serial.shift_in\[4\]``
     - func
     - 7.471 / 7.250
     - 8.061 / 7.940
     - 8.391 / 8.321
     - 0.582 / 0.711
     - 0.343 / 0.410
     - 0.200 / 0.239
   * - ``u_core.u_spi_regs.u_serial.shift_in\[4\]``
     - shift
     - 48.212 / 47.991
     - 48.802 / 48.681
     - 49.132 / 49.062
     - 0.582 / 0.711
     - 0.343 / 0.410
     - 0.200 / 0.239
   * - worst of the mode
     - func
     - 0.435 / 0.435
     - 3.250 / 3.250
     - 4.657 / 4.657
     - 0.117 / 0.117
     - 0.081 / 0.081
     - 0.032 / 0.032
   * - worst of the mode
     - shift
     - 10.962 / 10.962
     - 12.368 / 12.368
     - 13.153 / 13.153
     - 0.117 / 0.117
     - 0.081 / 0.081
     - 0.032 / 0.032

.. list-table:: Worst slack at the scan pins in shift mode (ns), revision
   :header-rows: 1

   * - Pins
     - Check
     - Slow
     - Typical
     - Fast
     - Worst pin (slow, typical, fast)
   * - scan inputs
     - setup
     - 10.962
     - 12.368
     - 13.153
     - ``afe_ch1_d[2]``, ``afe_ch1_d[2]``, ``afe_ch1_d[2]``
   * - scan inputs
     - hold
     - 0.436
     - 0.218
     - 0.120
     - ``afe_ch0_d[4]``, ``afe_ch0_d[4]``, ``afe_ch0_d[4]``
   * - scan outputs
     - setup
     - 29.602
     - 33.468
     - 35.450
     - ``lane0_d[5]``, ``lane0_d[5]``, ``lane0_d[5]``
   * - scan outputs
     - hold
     - 7.760
     - 4.565
     - 2.983
     - ``lane0_d[6]``, ``lane0_d[6]``, ``lane0_d[6]``

