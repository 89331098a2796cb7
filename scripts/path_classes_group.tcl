# PATH CLASSES OF THE PARTITION
# name, start patterns, end patterns
set ::path_classes {
    sram_read           {*/A_DOUT*}                                 {}
    sram_write          {}                                          {*/A_DIN* */A_ADDR* */A_MEN */A_WEN */A_REN */A_BM*}
    booth_multiplier    {cell:u_freq_estimator.u_multiplier.*}      {}
    frequency_angle     {cell:u_freq_estimator.u_cordic.*}          {}
    lag_correlator      {cell:u_lag_correlator.*}                   {cell:u_lag_correlator.*}
    peak_picker         {}                                          {cell:u_peak_picker.*}
    search_control      {}                                          {cell:u_search_control.*}
    input_ports         {port:*}                                    {}
    output_ports        {}                                          {port:*}
    register_read       {}                                          {port:cfg_rdata*}
}
