# ASAP7 Liberty files at the SS corner, and the four macros

set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc cell_libraries {flavours} {
    global lib_dir
    set files {}
    foreach vt $flavours {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        lappend files $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    }
    return $files
}

set macro_libraries {}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46} {
    lappend macro_libraries $lib_dir/$macro.lib
}
