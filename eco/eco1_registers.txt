u_apb_regs.g_counter[0].u_count_low.g_bit[0].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[1].u_count_low.g_bit[0].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[2].u_count_low.g_bit[0].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[2].u_count_low.g_bit[10].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[2].u_count_low.g_bit[11].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[2].u_count_low.g_bit[1].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[2].u_count_low.g_bit[2].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[2].u_count_low.g_bit[3].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[2].u_count_low.g_bit[4].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[2].u_count_low.g_bit[5].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[2].u_count_low.g_bit[6].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[2].u_count_low.g_bit[7].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[2].u_count_low.g_bit[8].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[2].u_count_low.g_bit[9].bit_q$_SDFFE_PP0P_
u_apb_regs.g_counter[3].u_count_low.g_bit[0].bit_q$_SDFFE_PP0P_
