# Registers and clock gates whose next state changes in ECO 1, as named by
# synthesis, with the pin whose cone is taken from the patched netlist.
# Registers that only the patched netlist has are found and added by
# cones.py. The ECO's equivalence proof fails if an entry is missing.

# APB response and the transfer start, which now waits on a STATUS write
u_apb_regs.ready D
u_apb_regs.apb_pslverr D
u_apb_regs.flush_wait D
u_apb_regs.flush_sent D
u_apb_regs.bias_pending D
u_apb_regs.bias_stored[0] D
u_apb_regs.bias_stored[1] D
u_apb_regs.bias_stored[2] D
u_apb_regs.bias_stored[3] D
gate-of:u_apb_regs.apb_prdata[0] ENA
gate-of:u_apb_regs.apb_prdata[11] ENA
gate-of:u_apb_regs.apb_prdata[22] ENA

# The sticky flags, now cleared by their STATUS bits
u_issue.lost_seen D
u_issue.no_slot_seen D
u_tile_loader.orphan_seen D
u_desc_in.malformed_seen D
