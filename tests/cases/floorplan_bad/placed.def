VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corinna_zc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132408 89100 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2412 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1080 44280 N DO 540 BY 1 STEP 54 0 ;
ROW ROW_321_LEFT asap7sc7p5t 1080 87750 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_321_RIGHT asap7sc7p5t 110000 87750 FS DO 395 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - gen_lane\[0\].u_lane.u_record fakeregfile_128x64 + FIXED ( 31816 54384 ) N ;
    - gen_lane\[0\].u_lane.u_overflow fakeregfile_64x64 + FIXED ( 31816 26352 ) N ;
    - gen_lane\[1\].u_lane.u_record fakeregfile_128x64 + FIXED ( 40176 54384 ) FN ;
    - gen_lane\[1\].u_lane.u_overflow fakeregfile_64x64 + FIXED ( 40176 26352 ) FN ;
    - gen_lane\[2\].u_lane.u_record fakeregfile_128x64 + FIXED ( 83872 48384 ) N ;
    - gen_lane\[2\].u_lane.u_overflow fakeregfile_64x64 + FIXED ( 83872 20352 ) N ;
    - gen_lane\[3\].u_lane.u_record fakeregfile_128x64 + FIXED ( 92232 48384 ) N ;
    - gen_lane\[3\].u_lane.u_overflow fakeregfile_64x64 + FIXED ( 92232 20352 ) FN ;
    - u_tag.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - u_fill_buffer.u_sync_wptr.first_stage\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - u_result.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - u_axi.beat\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 16000 1080 ) N ;
    - keepout_buffer BUFx2_ASAP7_75t_R + PLACED ( 31000 44280 ) N ;
END COMPONENTS
PINS 14 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66204 89058 ) S ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66396 89058 ) S ;
    - fabric_clk + NET fabric_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 66204 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52000 89058 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52204 89058 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 52396 89058 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 72204 89058 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 72396 89058 ) S ;
    - rast_valid + NET rast_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40020 ) E ;
    - rast_data[5] + NET rast_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20004 42 ) N ;
    - blend_valid + NET blend_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 132366 40020 ) W ;
    - axi_awaddr[0] + NET axi_awaddr[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10004 42 ) N ;
    - axi_wdata[0] + NET axi_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50004 42 ) N ;
    - axi_rdata[0] + NET axi_rdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80004 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 8208 10000 ) ( 130800 10000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 9200 ) ( 10000 82800 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 2808 14000 ) ( 126800 14000 )
      NEW M9 1600 + SHAPE STRIPE ( 14000 13200 ) ( 14000 86800 ) ;
END SPECIALNETS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( u_tag.state\[0\]$_DFF_P_ CLK ) ( u_fill_buffer.u_sync_wptr.first_stage\[0\]$_DFF_P_ CLK )
      ( u_result.valid$_DFF_P_ CLK ) + USE CLOCK ;
    - fabric_clk ( PIN fabric_clk ) ( u_axi.beat\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_tag.state\[0\]$_DFF_P_ SE ) ( u_fill_buffer.u_sync_wptr.first_stage\[0\]$_DFF_P_ SE )
      ( u_result.valid$_DFF_P_ SE ) ( u_axi.beat\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_tag.state\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_link ( u_tag.state\[0\]$_DFF_P_ QN ) ( u_fill_buffer.u_sync_wptr.first_stage\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_fill_buffer.u_sync_wptr.first_stage\[0\]$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_result.valid$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_1_link ( u_result.valid$_DFF_P_ QN ) ( u_axi.beat\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[1] ( u_axi.beat\[0\]$_DFF_P_ QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
