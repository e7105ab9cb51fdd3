VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN capture_delay ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
COMPONENTS 16 ;
    - clkbuf_root sg13g2_buf_8 + PLACED ( 60000 3780 ) N ;
    - u_core/u_clkrst/half_toggle sg13g2_dfrbpq_1 + PLACED ( 60000 11340 ) N ;
    - u_core/u_clkrst/half_inv sg13g2_inv_1 + PLACED ( 72000 11340 ) N ;
    - u_core/u_clkrst/u_half_buf sg13g2_buf_2 + PLACED ( 78000 11340 ) N ;
    - clkbuf_half sg13g2_buf_2 + PLACED ( 84000 3780 ) N ;
    - half_reg sg13g2_dfrbpq_1 + PLACED ( 84000 11340 ) N ;
    - launch_reg sg13g2_dfrbpq_1 + PLACED ( 20000 18900 ) N ;
    - other_reg sg13g2_dfrbpq_1 + PLACED ( 40000 18900 ) N ;
    - clkbuf_late sg13g2_buf_2 + PLACED ( 96000 26460 ) N ;
    - late_reg sg13g2_dfrbpq_1 + PLACED ( 100000 26460 ) N ;
    - delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 30000 34020 ) N ;
    - delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 40000 34020 ) N ;
    - delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 50000 34020 ) N ;
    - delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 60000 34020 ) N ;
    - delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 70000 34020 ) N ;
    - delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 80000 34020 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 60000 0 ) N ;
END PINS
NETS 14 ;
    - clk_core ( PIN clk_core ) ( clkbuf_root A ) ;
    - clknet_root ( clkbuf_root X ) ( u_core/u_clkrst/half_toggle CLK ) ( launch_reg CLK ) ( other_reg CLK ) ( clkbuf_late A ) ;
    - clknet_late ( clkbuf_late X ) ( late_reg CLK ) ;
    - half_q ( u_core/u_clkrst/half_toggle Q ) ( u_core/u_clkrst/half_inv A ) ( u_core/u_clkrst/u_half_buf A ) ;
    - half_d ( u_core/u_clkrst/half_inv Y ) ( u_core/u_clkrst/half_toggle D ) ;
    - clk_half ( u_core/u_clkrst/u_half_buf X ) ( clkbuf_half A ) ;
    - clknet_half ( clkbuf_half X ) ( half_reg CLK ) ;
    - launch_q ( launch_reg Q ) ( delay_0 A ) ;
    - delay_net_0 ( delay_0 X ) ( delay_1 A ) ;
    - delay_net_1 ( delay_1 X ) ( delay_2 A ) ;
    - delay_net_2 ( delay_2 X ) ( delay_3 A ) ;
    - delay_net_3 ( delay_3 X ) ( delay_4 A ) ;
    - delay_net_4 ( delay_4 X ) ( delay_5 A ) ;
    - late_d ( delay_5 X ) ( late_reg D ) ;
END NETS
END DESIGN
