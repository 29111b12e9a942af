changed u_core/u_out_packer/stop_word pin D
new u_core/u_spi_regs/u_registers/mute_q sg13g2_dfrbpq_1 pin CLK
new u_core/u_spi_regs/u_registers/mute_q sg13g2_dfrbpq_1 pin D
new u_core/u_spi_regs/u_registers/mute_q sg13g2_dfrbpq_1 pin RESET_B
changed u_core/u_spi_regs/u_registers/read_data[1] pin D
changed u_core/u_spi_regs/u_registers/read_data[2] pin D
