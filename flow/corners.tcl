source $platform/liberty_suppressions.tcl

# slow and fast corners, standard cells first so that the session keeps ps and fF
define_corners ss ff
foreach {corner suffix} {ss SS ff FF} {
    foreach flavour {LVT RVT SLVT} {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_${flavour}_${suffix}_nldm_2[12]*]] {
            read_liberty -corner $corner $lib
        }
    }
    # The memory has one view, which serves both corners under a wider derate.
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# approved list
set channel [open $build/cells/dont_use.txt]
set_dont_use [string trim [read $channel]]
close $channel

source $platform/setRC.tcl
