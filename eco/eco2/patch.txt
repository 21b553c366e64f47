# Written by eco/eco2/derive_patch.py from build/flow/final_g12cr/dms.def and views/g12cr/spares.csv; do not edit.

# FILL LIMIT
# u_tile_loader.inflight[5]$_DFF_P_ QN _04319_ enters the request enable at _42874_ (AND4x2_ASAP7_75t_SL) pin C;
# u_tile_loader.inflight[4]$_DFF_P_ QN is _04318_. Island 1, 15.8 um from the two registers.
spare spare_1_ao AO22x1_ASAP7_75t_L 39.744 11.340
cut spare_1_ao A1 spare_1_tie_low
connect spare_1_ao A1 _04319_
cut spare_1_ao A2 spare_1_tie_low
connect spare_1_ao A2 _04318_
net eco2_fill_below_limit
connect spare_1_ao Y eco2_fill_below_limit
cut _42874_ C _04319_
connect _42874_ C eco2_fill_below_limit

# ID REVISION
# _15490_ is NOT select_id (apb_paddr == 0 on all 4096 addresses); D of u_apb_regs.apb_prdata[0]$_DFFE_PP_ is _15494_,
# of u_apb_regs.apb_prdata[1]$_DFFE_PP_ _15497_. Island 8, 18.0 um from the two registers.
spare spare_8_ao AO22x1_ASAP7_75t_L 21.492 29.430
spare spare_8_inverter_0 INVx1_ASAP7_75t_L 21.978 29.430
spare spare_8_nand NAND2x1_ASAP7_75t_L 19.980 29.430
cut spare_8_ao A1 spare_8_tie_low
connect spare_8_ao A1 _15494_
cut spare_8_ao A2 spare_8_tie_low
connect spare_8_ao A2 _15490_
net eco2_id_bit0
connect spare_8_ao Y eco2_id_bit0
cut u_apb_regs.apb_prdata[0]$_DFFE_PP_ D _15494_
connect u_apb_regs.apb_prdata[0]$_DFFE_PP_ D eco2_id_bit0
cut spare_8_inverter_0 A spare_8_tie_low
connect spare_8_inverter_0 A _15497_
net eco2_id_bit1_n
connect spare_8_inverter_0 Y eco2_id_bit1_n
cut spare_8_nand A spare_8_tie_low
connect spare_8_nand A eco2_id_bit1_n
cut spare_8_nand B spare_8_tie_low
connect spare_8_nand B _15490_
net eco2_id_bit1
connect spare_8_nand Y eco2_id_bit1
cut u_apb_regs.apb_prdata[1]$_DFFE_PP_ D _15497_
connect u_apb_regs.apb_prdata[1]$_DFFE_PP_ D eco2_id_bit1

# NETS
# 11 nets, each routed again by the ECO stage
route _04318_
route _04319_
route _15490_
route _15494_
route _15497_
route eco2_fill_below_limit
route eco2_id_bit0
route eco2_id_bit1
route eco2_id_bit1_n
route spare_1_tie_low
route spare_8_tie_low
