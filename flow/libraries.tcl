source $platform/liberty_suppressions.tcl

# slow corner, standard cells first so that the session keeps ps and fF
foreach flavour {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_${flavour}_SS_nldm_2*]] {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# approved list
set channel [open $build/cells/dont_use.txt]
set_dont_use [string trim [read $channel]]
close $channel

source $platform/setRC.tcl
