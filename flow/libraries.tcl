# LIBRARIES OF ONE CORNER
# The kit's cells at PROCESS (SS or FF) and the register files' typical view, which serves every corner.
proc read_corner_libraries {lib_dir corner process} {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
}

# ABSTRACTS
proc read_abstracts {platform_dir} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
}
