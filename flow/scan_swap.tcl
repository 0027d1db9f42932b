# Scan flops
# Every flop is replaced by the scan flop of the same kind and drive, under
# the same name, with its scan enable on scan_en. The scan data pins stay
# open until the chains are stitched by placement.

set scan_en_term [$block findBTerm scan_en]
set scan_en_net [$scan_en_term getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_term connect $scan_en_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        continue
    }
    set scan_master [$db findMaster $twin]
    if {$scan_master eq "NULL"} {
        error "scan: no scan flop $twin for [$inst getName]"
    }

    set name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $links {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_en_net
    incr swapped
}
puts "Scan: $swapped flops replaced by scan flops"
