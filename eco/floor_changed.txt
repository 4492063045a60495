# Registers of release 1.0 whose next state the FLOOR patch changes
u_adc_front.u_detector.scale_loud
u_reg_port.access_result[8]
u_reg_port.access_result[9]
u_reg_port.access_result[10]
u_reg_port.access_result[11]
u_reg_port.access_result[12]
u_reg_port.access_result[13]
u_reg_port.access_result[14]
u_reg_port.access_result[15]
