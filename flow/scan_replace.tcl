# Scan flops in place of the functional flops
# This runs before the power grid is built, because scan_replace crashes on a database that has one.
source flow/open.tcl

scan_replace

# Scan enables go to scan_en now. Each flop shifts its own output until the chains are stitched by location after global placement, so that no scan pin is left open.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
foreach inst [$block getInsts] {
    set data [$inst findITerm SCD]
    if {$data eq "NULL"} continue
    [$inst findITerm SCE] connect $scan_enable
    $data connect [[$inst findITerm Q] getNet]
}

write_db $::env(STAGE_OUTPUT)
