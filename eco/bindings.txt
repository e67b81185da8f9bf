# PORTS OF THE SPARE-MAPPED LOGIC
# port: an input port, taken behind its input buffer; pin: a register output; old: release 1.4's
# next state at a register input; endpoint: the register input that the output drives; flop: a
# pin of the spare flip-flop that holds FAILED.
apb_paddr[2]        port      apb_paddr[2]
apb_paddr[3]        port      apb_paddr[3]
apb_paddr[4]        port      apb_paddr[4]
apb_paddr[5]        port      apb_paddr[5]
apb_paddr[6]        port      apb_paddr[6]
apb_paddr[7]        port      apb_paddr[7]
apb_paddr[8]        port      apb_paddr[8]
apb_paddr[9]        port      apb_paddr[9]
apb_paddr[10]       port      apb_paddr[10]
apb_paddr[11]       port      apb_paddr[11]
apb_psel            port      apb_psel
apb_penable         port      apb_penable
apb_pwrite          port      apb_pwrite
apb_pwdata_0        port      apb_pwdata[0]
apb_pready          pin       u_apb_regs.apb_pready$_DFF_PP0_/Q
apb_pslverr         pin       u_apb_regs.apb_pslverr$_DFF_PP0_/Q
failed              flop      Q
pslverr_next        old       u_apb_regs.apb_pslverr$_DFF_PP0_/D
prdata_0_next       old       u_apb_regs.apb_prdata[0]$_DFF_PP0_/D
pslverr_next_eco    endpoint  u_apb_regs.apb_pslverr$_DFF_PP0_/D
prdata_0_next_eco   endpoint  u_apb_regs.apb_prdata[0]$_DFF_PP0_/D
failed_next         flop      D
