# Spare cells used by the release 1.3 change: instance, cell and pin=net
spare_g052_sdfrbpq_1_0 sg13g2_sdfrbpq_1 CLK=clknet_leaf_569_core_clk_north_regs D=eco_irq_active_low_next Q=u_core.u_spi_regs.irq_active_low RESET_B=net9349 SCD=u_core.u_spi_regs.irq_enable\[2\] SCE=net11555
spare_g052_mux2_1_0 sg13g2_mux2_1 A0=u_core.u_spi_regs.u_serial.shift_in\[4\] A1=u_core.u_spi_regs.irq_active_low S=_33665_ X=eco_irq_active_low_next
spare_g052_xor2_1_0 sg13g2_xor2_1 A=_00546_ B=u_core.u_spi_regs.irq_active_low X=eco_irq_next
spare_g052_inv_2_0 sg13g2_inv_2 A=eco_control_low Y=eco_control_low_n
spare_g052_inv_2_1 sg13g2_inv_2 A=eco_read_data5_n Y=eco_read_data5
spare_g052_nor2_1_0 sg13g2_nor2_1 A=eco_control_low_n B=_33657_ Y=eco_control_read
spare_g052_nor2_1_1 sg13g2_nor2_1 A=net9869 B=_33661_ Y=eco_control_low
spare_g052_a21oi_1_0 sg13g2_a21oi_1 A1=u_core.u_spi_regs.irq_active_low A2=eco_control_read B1=_41305_ Y=eco_read_data5_n
