# Spare cells that release 2.2 uses, with the net of each connected pin, as the patch stage wrote them
spare_32_mux2_1_0 sg13g2_mux2_1 A0=u_core/u_spi_regs/u_registers/mute_q A1=u_core/u_spi_regs/_025_ S=u_core/u_spi_regs/u_registers/_0626_ X=u_core/u_spi_regs/u_registers/mute_next
spare_25_sdfrbp_1_0 sg13g2_sdfrbp_1 CLK=clknet_leaf_154__026_ D=u_core/u_spi_regs/u_registers/mute_next Q=u_core/u_spi_regs/u_registers/mute_q RESET_B=net14047 SCD=u_core/g_channel[4].u_channel/u_resampler/window_high[23] SCE=net10381
spare_25_nor2_1_0 sg13g2_nor2_1 A=u_core/u_spi_regs/u_registers/_0023_ B=net12830 Y=u_core/u_spi_regs/u_registers/control_read
spare_25_nand2_1_0 sg13g2_nand2_1 A=u_core/u_spi_regs/u_registers/control_read B=u_core/u_spi_regs/u_registers/mute_q Y=u_core/u_spi_regs/u_registers/mute_read_n
spare_25_nor2_1_2 sg13g2_nor2_1 A=u_core/u_spi_regs/u_registers/mute_read_n B=net2864 Y=u_core/u_spi_regs/u_registers/mute_read
spare_25_mux2_1_0 sg13g2_mux2_1 A0=u_core/u_spi_regs/u_registers/_0111_ A1=u_core/u_spi_regs/u_registers/mute_read S=u_core/u_spi_regs/u_registers/mute_read X=u_core/u_spi_regs/u_registers/read_data_1_next
spare_25_nor2_1_1 sg13g2_nor2_1 A=u_core/u_spi_regs/u_registers/_0025_ B=net12830 Y=u_core/u_spi_regs/u_registers/link_state_read
spare_25_nand2_1_1 sg13g2_nand2_1 A=u_core/u_spi_regs/u_registers/link_state_read B=u_core/u_out_packer/playback_stopped Y=u_core/u_spi_regs/u_registers/stopped_read_n
spare_25_a21oi_1_0 sg13g2_a21oi_1 A1=net12676 A2=net12676 B1=u_core/u_spi_regs/u_registers/stopped_read_n Y=u_core/u_spi_regs/u_registers/stopped_read
spare_25_mux2_1_1 sg13g2_mux2_1 A0=u_core/u_spi_regs/u_registers/_0131_ A1=u_core/u_spi_regs/u_registers/stopped_read S=u_core/u_spi_regs/u_registers/stopped_read X=u_core/u_spi_regs/u_registers/read_data_2_next
spare_25_buf_4_0 sg13g2_buf_4 A=u_core/u_spi_regs/u_registers/mute_q X=u_core/u_out_packer/mute
spare_15_a21oi_1_0 sg13g2_a21oi_1 A1=net6656 A2=u_core/u_out_packer/mute B1=u_core/u_out_packer/_147_ Y=u_core/u_out_packer/stop_word_next_n
spare_15_inv_1_0 sg13g2_inv_1 A=u_core/u_out_packer/stop_word_next_n Y=u_core/u_out_packer/stop_word_next
spare_31_buf_4_0 sg13g2_buf_4 A=net13498 X=u_core/u_clock_reset/link_select
