# Routed ECO change list: one change of each kind, for a trial of the stage on run closing-l's routed
# database. The cells lie on paths with over 50 ps of setup and hold slack at every corner there.
add BUFx2_ASAP7_75t_R u_pass_through.pt_out[86]_reg/D
swap place6645 BUFx3_ASAP7_75t_L
remove place8000
