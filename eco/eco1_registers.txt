# Registers whose next state the first ECO changes, as the synthesized netlist names them
u_core/u_out_packer/playback_stopped$_*
u_core/u_out_packer/stop_word$_*
u_core/u_out_packer/ser_data[*]$_DFF_PN0_
u_core/u_out_packer/ser_valid$_DFF_PN0_
