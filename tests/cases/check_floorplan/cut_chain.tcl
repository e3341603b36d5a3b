# The placed isb_core with one scan flop's scan input cut, which breaks its chain
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        puts "cut [$inst getName]/SCD"
        break
    }
}
write_db $::env(CUT_ODB)
