# Interrupt flag 0 and mask bit 0 lose their reset, so irq stays unknown
/u_regs\.irq_\(flags\|mask\)\[0\]/,/;/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
