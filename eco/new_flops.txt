u_reduce.east_not_finite$_DFF_P_
u_regs.error_gradient_not_finite$_SDFFE_PP0P_
u_regs.status_clear_gradient$_DFFE_PP_
