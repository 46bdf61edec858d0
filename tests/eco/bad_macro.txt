# Routed ECO change list that must be refused: the cell is placed on the output buffer's even SRAM.
add BUFx2_ASAP7_75t_R u_pass_through.pt_out[86]_reg/D at 55.0 15.0
