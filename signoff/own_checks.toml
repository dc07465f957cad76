# Faults that the project's own checks must catch
# Each build step damages one built input in the copy, and the make target must then fail.

# The request FIFO's ready register loses its next-state logic, so it stays unknown after reset.
[[fault]]
name = "ready_register_unknown"
build = '''python3 -c "import re; p='build/ironwood_lpm/1_synth.v'; s=open(p).read(); s, n=re.subn(r'(u_request_fifo.ready._DFF_P_\s*\(\s*\.CLK\([^)]*\),\s*\.D\()[^)]*\)', r'\1ready_next_cut)', s); assert n == 1; open(p, 'w').write(s)"'''
command = "make check-four-state"
says = "unknown control output"
needs = ["build/ironwood_lpm/1_synth.v"]

# The first scan flop found loses its scan enable. The chain still traces, but the shift must not get through.
[[fault]]
name = "scan_enable_cut"
build = '''for stage in 3_1_global 3_place 4_cts 5_route 6_final; do odb=build/ironwood_lpm/$stage.odb; [ -f $odb ] || continue; echo "read_db $odb; foreach inst [[ord::get_db_block] getInsts] { if {[string match SDFH* [[\$inst getMaster] getName]]} { [\$inst findITerm SE] disconnect; break } }; write_db $odb" | openroad -no_init -exit /dev/stdin; done'''
command = "make check-scan-shift"
says = "chains did not return the pattern"
needs = ["build/ironwood_lpm/3_1_global.odb", "build/ironwood_lpm/3_place.odb", "build/ironwood_lpm/4_cts.odb",
         "build/ironwood_lpm/5_route.odb", "build/ironwood_lpm/6_final.odb"]

# The next-hop macro is mirrored, so its pins face east, away from the select.
[[fault]]
name = "next_hop_mirrored"
build = '''echo 'read_db build/ironwood_lpm/3_1_global.odb; foreach inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] getName] eq "fakeram_256x64"} { $inst setPlacementStatus PLACED; $inst setOrient MY; $inst setPlacementStatus FIRM } }; write_db build/ironwood_lpm/3_1_global.odb' | openroad -no_init -exit /dev/stdin'''
command = "make check-floorplan"
says = "the next-hop macro has its pins east"
needs = ["build/ironwood_lpm/3_1_global.odb", "build/ironwood_lpm/1_synth.v"]

# Twenty buffers in series ahead of the next-hop macro's clock pin.
[[fault]]
name = "macro_clock_delayed"
build = '''for stage in 4_cts 5_route 6_final; do odb=build/ironwood_lpm/$stage.odb; [ -f $odb ] || continue; echo "read_db $odb; set block [ord::get_db_block]; foreach inst [\$block getInsts] { if {[[\$inst getMaster] getName] eq {fakeram_256x64}} { set pin [\$inst findITerm clk] } }; set net [\$pin getNet]; \$pin disconnect; lassign [[\$pin getInst] getLocation] x y; for {set k 0} {\$k < 20} {incr k} { set buffer [odb::dbInst_create \$block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] clock_delay_\$k]; \$buffer setLocation \$x \$y; \$buffer setPlacementStatus PLACED; [\$buffer findITerm A] connect \$net; set net [odb::dbNet_create \$block clock_delay_net_\$k]; [\$buffer findITerm Y] connect \$net }; \$pin connect \$net; write_db $odb" | openroad -no_init -exit /dev/stdin; done'''
command = "make check-clock"
says = "failed: insertion delay"
needs = ["build/ironwood_lpm/4_cts.odb", "build/ironwood_lpm/5_route.odb", "build/ironwood_lpm/6_final.odb"]

# Every LVT logic cell is swapped for its SLVT twin.
[[fault]]
name = "slvt_everywhere"
build = '''echo 'read_db build/ironwood_lpm/6_final.odb; foreach inst [[ord::get_db_block] getInsts] { set master [[$inst getMaster] getName]; if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL fast] && ![string match DECAP* $master]} { $inst swapMaster [[ord::get_db] findMaster $fast] } }; write_db build/ironwood_lpm/6_final.odb' | openroad -no_init -exit /dev/stdin'''
command = "make check-cells"
says = "SLVT cells are"
needs = ["build/ironwood_lpm/6_final.odb"]

# The next-hop macro's chip enable follows scan_en, so shifting would write the table.
[[fault]]
name = "macro_enabled_in_shift"
build = '''for stage in 3_1_global 3_place 4_cts 5_route 6_final; do odb=build/ironwood_lpm/$stage.odb; [ -f $odb ] || continue; echo "read_db $odb; set block [ord::get_db_block]; foreach inst [\$block getInsts] { if {[[\$inst getMaster] getName] eq {fakeram_256x64}} { set pin [\$inst findITerm ce_in] } }; \$pin disconnect; \$pin connect [\$block findNet scan_en]; write_db $odb" | openroad -no_init -exit /dev/stdin; done'''
command = "make check-scan-shift"
says = "a macro chip enable was not low"
needs = ["build/ironwood_lpm/3_1_global.odb", "build/ironwood_lpm/3_place.odb", "build/ironwood_lpm/4_cts.odb",
         "build/ironwood_lpm/5_route.odb", "build/ironwood_lpm/6_final.odb"]

# The next-hop macro's clock pin gets 150 um of M5 wire behind its tap. On the tree and routed
# databases the tap buffer moves 150 um along x, and in the final SPEF the tap's net gains that
# wire's 2.9 kohm and 25.7 fF.
[[fault]]
name = "macro_clock_long_wire"
build = '''
for stage in 4_cts 5_route; do
    odb=build/ironwood_lpm/$stage.odb
    [ -f $odb ] || continue
    echo "read_db $odb; set block [ord::get_db_block]; foreach inst [\$block getInsts] { if {[[\$inst getMaster] getName] eq {fakeram_256x64}} { set pin [\$inst findITerm clk] } }; set tap [[[\$pin getNet] getFirstOutput] getInst]; lassign [\$tap getLocation] x y; set step [expr {150 * [\$block getDbUnitsPerMicron]}]; if {\$x - \$step < [[\$block getCoreArea] xMin]} { set step [expr {-\$step}] }; \$tap setLocation [expr {\$x - \$step}] \$y; write_db $odb" | openroad -no_init -exit /dev/stdin
done
spef=build/ironwood_lpm/6_final.spef
[ ! -f $spef ] || python3 - $spef <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
name_map = re.split(r"(?m)^\*(?:PORTS|POWER_NETS|GROUND_NETS|D_NET)", text.partition("*NAME_MAP")[2])[0]
names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", name_map, re.M))
ohms = {"OHM": 1e-3, "KOHM": 1.0}[re.search(r"^\*R_UNIT 1 (\w+)", text, re.M).group(1)]
farads = {"FF": 1.0, "PF": 1e3}[re.search(r"^\*C_UNIT 1 (\w+)", text, re.M).group(1)]
blocks = re.split(r"(?m)^(?=\*D_NET )", text)
def clocks_next_hop(block):
    for instance, pin in re.findall(r"^\*I (\S+):(\S+) I", block, re.M):
        if pin == "clk" and names.get(instance, instance).replace("\\", "") == "u_next_hop_stage.u_next_hop.u_macro":
            return True
    return False
hits = [k for k, block in enumerate(blocks) if block.startswith("*D_NET") and clocks_next_hop(block)]
assert len(hits) == 1, hits
lines = blocks[hits[0]].split("\n")
marks = [line.strip() for line in lines]
caps = [k for k, line in enumerate(lines) if len(line.split()) == 3 and marks.index("*CAP") < k < marks.index("*RES")]
resistors = [k for k, line in enumerate(lines) if len(line.split()) == 4 and k > marks.index("*RES")]
cap = sum(float(lines[k].split()[-1]) for k in caps) * farads
resistance = sum(float(lines[k].split()[-1]) for k in resistors) * ohms
assert cap > 0 and resistance > 0
for k, scale in [(k, (cap + 25.7) / cap) for k in caps] + [(k, (resistance + 2.9) / resistance) for k in resistors]:
    fields = lines[k].split()
    fields[-1] = "%g" % (float(fields[-1]) * scale)
    lines[k] = " ".join(fields)
head = lines[0].split()
head[-1] = "%g" % (float(head[-1]) + 25.7 / farads)
lines[0] = " ".join(head)
blocks[hits[0]] = "\n".join(lines)
open(path, "w").write("".join(blocks))
PYTHON
'''
command = "make check-clock"
says = "failed: macro clock slew"
needs = ["build/ironwood_lpm/4_cts.odb", "build/ironwood_lpm/5_route.odb", "build/ironwood_lpm/6_final.odb",
         "build/ironwood_lpm/6_final.spef"]

# One VDD strap on M5 of the final database moves 36 nm east, off the grid that the floorplan built.
[[fault]]
name = "supply_strap_moved"
build = '''echo 'read_db build/ironwood_lpm/6_final.odb; foreach wire [[[ord::get_db_block] findNet VDD] getSWires] { foreach box [$wire getWires] { if {![info exists strap] && ![$box isVia] && [[$box getTechLayer] getName] eq "M5"} { set strap $box; set swire $wire } } }; set layer [$strap getTechLayer]; lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax] [$strap getWireShapeType] [$strap getDirection]] x1 y1 x2 y2 shape direction; odb::dbSBox_destroy $strap; odb::dbSBox_create $swire $layer [expr {$x1 + 36}] $y1 [expr {$x2 + 36}] $y2 $shape $direction; write_db build/ironwood_lpm/6_final.odb' | openroad -no_init -exit /dev/stdin'''
command = "make check-supply-frozen"
says = "is missing from the revision"
needs = ["build/ironwood_lpm/2_floorplan.odb", "build/ironwood_lpm/6_final.odb"]
