# PATH CLASSES OF THE TOP
set ::path_classes {
    sram_read           {*/A_DOUT*}                                 {}
    sram_write          {}                                          {*/A_DIN* */A_ADDR* */A_MEN */A_WEN */A_REN */A_BM*}
    estimate_queue      {cell:g_queue*}                             {cell:u_arbiter.*}
    record_arbiter      {}                                          {cell:u_arbiter.*}
    uplink_gate         {}                                          {cell:u_uplink_gate.*}
    gain_multiplier     {cell:u_uplink_gate.multiply_*}             {}
    timing_loop         {}                                          {cell:u_timing_loop.*}
    register_read       {}                                          {cell:u_registers.rsp_rdata_q*}
    partition_outputs   {u_group*/*}                                {}
    partition_inputs    {}                                          {u_group*/*}
    west_ports          {port:dl* port:ul_in*}                      {}
    east_ports          {}                                          {port:ul_out* port:rf_gate*}
    feedthrough_in      {port:ft_in*}                               {}
    feedthrough_out     {}                                          {port:ft_out*}
    axi_ports           {port:s_axi_*}                              {}
    axi_outputs         {}                                          {port:s_axi_*}
}
