# ECO 2 spare table: STATUS[13] STORE_FULL on release 3.1's routed database
# One row for each pin that changes net. A pin that leaves no net is a spare
# output, and a net named eco2_* is new. Every joined net that exists in
# release 3.1 lies wholly in M1 to M5.
instance,cell,cluster,pin,leaves,joins,branch
spare_38_inv_0,INVx1_ASAP7_75t_R,38,A,spare_38_low,u_egress.credit_above_zero,credit compare in the egress channel (M2 and M3)
spare_38_inv_0,INVx1_ASAP7_75t_R,38,Y,,eco2_store_set_0,set term
spare_19_buf_0,BUFx2_ASAP7_75t_R,19,A,spare_19_low,eco2_store_set_0,set term repeater
spare_19_buf_0,BUFx2_ASAP7_75t_R,19,Y,,eco2_store_set_1,set term repeater
spare_17_buf_0,BUFx2_ASAP7_75t_R,17,A,spare_17_low,eco2_store_set_1,set term repeater
spare_17_buf_0,BUFx2_ASAP7_75t_R,17,Y,,eco2_store_set_2,set term repeater
spare_15_buf_0,BUFx2_ASAP7_75t_R,15,A,spare_15_low,eco2_store_set_2,set term repeater
spare_15_buf_0,BUFx2_ASAP7_75t_R,15,Y,,eco2_store_set_3,set term repeater
spare_15_nor2_0,NOR2x1_ASAP7_75t_R,15,A,spare_15_high,_05141_,core_we_q output (M2 to M4)
spare_15_nor2_0,NOR2x1_ASAP7_75t_R,15,B,spare_15_high,_07909_,STATUS select of the read mux (M2 to M4)
spare_15_nor2_0,NOR2x1_ASAP7_75t_R,15,Y,,eco2_status_write,write to STATUS held in the core registers
spare_29_aoi22_0,AOI22x1_ASAP7_75t_R,29,A1,spare_29_high,eco2_store_full_n,flag kept
spare_29_aoi22_0,AOI22x1_ASAP7_75t_R,29,B1,spare_29_high,u_regs.core_done,core access done (M2 and M3)
spare_29_aoi22_0,AOI22x1_ASAP7_75t_R,29,B2,spare_29_high,eco2_status_write,clearing write
spare_29_aoi22_0,AOI22x1_ASAP7_75t_R,29,Y,,eco2_store_keep,flag set and not cleared
spare_29_ao22_0,AO22x1_ASAP7_75t_R,29,A1,spare_29_high,net21021,core reset leaf from place21022 (M2 to M4)
spare_29_ao22_0,AO22x1_ASAP7_75t_R,29,A2,spare_29_high,eco2_store_set_3,set term
spare_29_ao22_0,AO22x1_ASAP7_75t_R,29,B1,spare_29_high,net21021,core reset leaf from place21022 (M2 to M4)
spare_29_ao22_0,AO22x1_ASAP7_75t_R,29,B2,spare_29_high,eco2_store_keep,flag kept
spare_29_ao22_0,AO22x1_ASAP7_75t_R,29,Y,,eco2_store_next,flag next state
spare_29_flop_0,SDFHx1_ASAP7_75t_R,29,CLK,spare_29_low,clock_leaf_clk_17_net,clk leaf of the dropped and malformed counters (M2 to M4)
spare_29_flop_0,SDFHx1_ASAP7_75t_R,29,D,spare_29_low,eco2_store_next,flag next state
spare_29_flop_0,SDFHx1_ASAP7_75t_R,29,SE,spare_29_low,net24807,scan_en leaf of dropped_q[12] and [13] (M2 to M4)
spare_29_flop_0,SDFHx1_ASAP7_75t_R,29,SI,spare_29_low,_00300_,dropped_q[12] output (M2 to M4)
spare_29_flop_0,SDFHx1_ASAP7_75t_R,29,QN,,eco2_store_full_n,STORE_FULL inverted
u_regs.dropped_q\[13\]$_SDFFE_PP0P_,SDFHx1_ASAP7_75t_R,,SI,_00300_,eco2_store_full_n,chain cut after the flag
spare_15_ao22_0,AO22x1_ASAP7_75t_R,15,A1,spare_15_high,_07808_,read mux bit 13 counter term (M2)
spare_15_ao22_0,AO22x1_ASAP7_75t_R,15,A2,spare_15_high,_07909_,STATUS select of the read mux (M2 to M4)
spare_15_ao22_0,AO22x1_ASAP7_75t_R,15,B1,spare_15_high,_07808_,read mux bit 13 counter term (M2)
spare_15_ao22_0,AO22x1_ASAP7_75t_R,15,B2,spare_15_high,eco2_store_full_n,STORE_FULL inverted
spare_15_ao22_0,AO22x1_ASAP7_75t_R,15,Y,,eco2_read_term_13,counter term masked by STORE_FULL on a STATUS read
_19846_,NAND2x1_ASAP7_75t_L,,A,_07808_,eco2_read_term_13,last gate of read mux bit 13
