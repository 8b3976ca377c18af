# Before the clock tree

# SRAMs on the free-running clock leave the tree while it is built. Left on,
# the builder puts the macros on a tree of their own that lands well before
# the flops, which costs hundreds of hold buffers at their inputs. The kernel
# table stays on: it sits alone behind its clock gate, whose branch the
# builder balances against the registers. A grid bank's SRAM sits behind a
# gate of its own, whose clock pin leaves the tree instead.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set net [$clock_pin getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        # A grid bank's own gate leaves the tree in its place, and the gated
        # net stays as it is.
        set gate [$driver getInst]
        if {![string match *u_bank_* [$gate getName]]} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
    }
    lappend ::sram_clock_nets [list [$inst getName] [$net getName] [$clock_pin getInst]]
    $clock_pin disconnect
}
puts "cts: [llength $::sram_clock_nets] SRAM clock pins taken off the tree"
