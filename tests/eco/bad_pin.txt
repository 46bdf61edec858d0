# Routed ECO change list that must be refused: the second line names a pin that does not exist.
swap place6645 BUFx3_ASAP7_75t_L
add BUFx2_ASAP7_75t_R u_pass_through.pt_out[86]_reg/NO_SUCH_PIN
