run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,note
001,2026-12-23,tile,synth,0.0,,,,,9045.5,,first synthesis (slack by the synthesis estimate): 57551 cells and 16679 flops against the planned 37000; tile side derived from it (runs/001-tile-first-synthesis.rst)
002,2026-12-23,tile,synth,-6.9,,,,,9094.7,,5% derate given to the synthesis estimate: 58239 cells; estimate misses by 7 ps on a port path only (runs/001-tile-first-synthesis.rst)
003,2026-12-23,tile,place,36.0,0.0,-11.8,,,10630.7,65.3,first placement at 474 rows x 2370 sites; SS setup met under ideal clocks; FF hold misses only on core-side inputs (runs/003-tile-first-placement.rst)
004,2026-12-23,tile,place,24.7,0.0,-13.2,,,10772.4,66.2,rst_n given the inner-edge budget and bounded into registers only; signoff --early passes lock sdc constrained exceptions taps with the tile port entries (runs/003-tile-first-placement.rst)
005,2026-12-23,cluster,synth,-160.8,,,,,,,"timed without wires by the layout tool; first cluster synthesis: 38416 cells (planned 25000); worst path is the reset bypass from rst_n into the crossbar's registers, timed only in the flow constraints (runs/005-cluster-first-synthesis.rst)"
006,2026-12-23,tile,cts,-4.6,-7.8,6.0,,,11156.0,68.5,clock tree with LVT buffers on M5 wire values: 226 ps insertion and 23 ps spread at SS; rst_n to the core-side handshake outputs misses (runs/006-tile-clock-tree.rst)
007,2026-12-23,tile,cts,2.9,0.0,6.0,,,11117.6,68.3,SLVT tree buffers and 10 ps setup margin: 198 ps insertion and 21 ps spread at SS; gated branches balanced (runs/006-tile-clock-tree.rst)
008,2026-12-23,tile,route,11.2,0.0,3.1,0,0,11191.5,68.7,global route with M2 0.35 / M3 0.25 / M4-M6 0.15 and no overflow; detailed route clean; hold 2 ps inside the 5 ps margin (runs/008-tile-route.rst)
009,2026-12-23,tile,eco,11.0,0.0,7.0,0,0,11259.4,69.1,hold repaired on extracted wires with a 5 ps margin and the changed nets routed again without violations (runs/008-tile-route.rst)
010,2026-12-23,tile,final,11.0,0.0,7.1,0,0,11259.4,69.1,fill and decap clean; GDS merged with pin shapes on the drawing purpose; views from the routed tile; partial sign-off passes slack electrical clocks placement routing (setup +18.3 hold +6.9 ps) (runs/008-tile-route.rst)
011,2026-12-23,cluster,place,-1165.9,-1045495.5,-7.7,283971,,9952.8,52.4,first cluster placement with rows in every channel: cells spread into the channels and the trial global route overflowed over the tiles (runs/011-cluster-band.rst)
012,2026-12-23,cluster,place,-486.4,-111916.9,-6.2,210,,9239.0,57.2,rows only in the band (13.5 um cell strips from the top's area) and the southwest entry; outline 564.9 x 325.6 um (1.73:1) (runs/011-cluster-band.rst)
013,2026-12-23,cluster,place,-480.1,-229337.4,-6.4,684,,9416.6,60.8,mesh units held to the band ends; own scan_en tree; chains loop back to the southwest pins; far off: response allocator and request match (runs/013-cluster-first-placement.rst)
014,2026-12-23,cluster,grid,,,,,,,,M8 2.0 / M9 4.0 um straps every 10 um from the mesh drop model; dense M7 over the tiles; top cells alone drop 4.3% VDD in the band by the router's grid analysis (runs/014-cluster-power-grid.rst)
015,2026-12-23,cluster,place,-413.2,-83623.4,-9.2,,,9581.5,61.8,committed RTL with the per-unit reset copies; scan data excepted at the functional period and timed in shift; scan_en and test_mode bounded by the 10 ns shift period; rst_n assertion through the tiles' handshake arcs excepted; the reset query moved only the bypass gates (runs/015-cluster-test-and-reset-ports.rst)
016,2026-12-23,cluster,place,-255.4,-67772.3,-8.9,,,9486.1,61.2,electrical repair splits wires at 100 um (200 ps single wires before); synchronizers found by name and placed with their gates beside the tile pins (runs/015-cluster-test-and-reset-ports.rst)
017,2026-12-23,cluster,place,-238.2,-65101.7,-8.3,,,9519.9,61.4,register bus registers moved into the band: rejected (-231 ps in the middle and -114 ps at the west end on the bus and its enable) (runs/015-cluster-test-and-reset-ports.rst)
018,2026-12-23,cluster,place,-243.1,-67958.5,-8.7,,,9485.0,61.2,buffer chain for rst_n along the band: rejected (repair rebuilt the net; tile 6 pin 96 ps late) (runs/015-cluster-test-and-reset-ports.rst)
019,2026-12-23,cluster,place,-258.9,-68999.7,-9.2,,,9528.9,61.5,shift mode times the resets as clocked inputs; flow bounds the bypass to the tile pins by the shift period but the 909 ps bound still applied there (runs/015-cluster-test-and-reset-ports.rst)
020,2026-12-23,cluster,grid,,,,109,,,,M7 band straps every 5.376 um a net and the tile's global-route reserves on the placement of run 017: 109 tracks over and 2.61% VDD / 4.25% VSS against 83 and 5.27% / 7.04% at 10.752 um (runs/015-cluster-test-and-reset-ports.rst)
021,2026-12-23,cluster,place,-267.9,-75926.8,-10.8,128,,9530.2,61.5,whole chain with the new grid; only allocator and arbiter classes left; top cells drop 3.35% VDD / 3.02% VSS (runs/015-cluster-test-and-reset-ports.rst)
022,2026-12-23,cluster,place,-812.4,-46342.3,-6.3,5367,,9820.0,62.1,new response allocator and request match RTL (40102 cells); their registers fenced into 80 um at the band's centre: other logic kept out and the register port split across the west channel; rejected (runs/022-cluster-allocator-and-register-port.rst)
023,2026-12-23,cluster,place,-163.3,-18907.2,-6.4,57,,9789.5,62.0,no centre fence; left for the layout: tile 7's release through a bypass gate not yet moved and the register port across the west channel; drop 1.79% VDD / 2.96% VSS (runs/022-cluster-allocator-and-register-port.rst)
024,2026-12-23,cluster,place,-418.0,-51941.9,-6.3,,,9826.1,62.2,register port fenced beside the west mesh units: rejected (the fence displaced tile 1's taps and slots) (runs/022-cluster-allocator-and-register-port.rst)
025,2026-12-23,cluster,place,-309.2,-33809.5,-6.2,,,9835.3,62.2,register port in the west mesh region: rejected (register bus to tiles 3 and 7 at -309 ps) (runs/022-cluster-allocator-and-register-port.rst)
026,2026-12-23,cluster,place,-174.2,-19462.7,-6.4,57,,9826.3,62.2,bypass gates found through placement buffers and placed at the tile pins: core-side release paths met; drop 1.80% VDD / 2.30% VSS (runs/022-cluster-allocator-and-register-port.rst)
027,2026-12-24,cluster,place,-558.9,-66634.3,-5.7,96492,,9950.2,60.4,open rows up the west channel: placement crowded logic and buffers into it; rejected (runs/022-cluster-allocator-and-register-port.rst)
028,2026-12-24,cluster,place,-187.7,-18671.7,-6.4,58,,9742.5,61.7,run 026 with the tile's new views: register port crossing (reg_rdata_q) at -188 ps; drop 2.00% VDD / 2.62% VSS (runs/022-cluster-allocator-and-register-port.rst)
029,2026-12-24,cluster,place,-167.6,-11797.2,-9.9,39685,,9714.3,59.0,register port fenced into the southwest corner with soft-blocked repeater rows above it: its paths within -53 ps but every tile's read data crossed the channel (vertical overflow); rejected (runs/022-cluster-allocator-and-register-port.rst)
030,2026-12-24,cluster,place,-141.3,-12028.3,-6.4,4749,,9821.2,59.6,soft-blocked repeater rows up the west channel: register port within -35 ps but its cells and buffers crowded the channel's mouth; rejected (runs/022-cluster-allocator-and-register-port.rst)
031,2026-12-24,cluster,place,-200.3,-22539.7,-5.9,5883,,9788.9,60.0,repeater rows ending 20 um below the band: the crowding moved with them; rejected (runs/022-cluster-allocator-and-register-port.rst)
032,2026-12-24,cluster,place,-347.4,-40920.7,-6.1,3604,,9807.7,62.1,register port's cfg_clk registers held in the corner rows: its clk side spread along the south edge; rejected; the layout stays as in run 028 (runs/022-cluster-allocator-and-register-port.rst)
033,2026-12-24,cluster,place,-341.8,-35341.5,-6.3,90,,9962.8,60.7,flow bounds the reset pins through the synchronizers' test bypass by the shift period and keeps 909 ps on their clear pins; synthesis then sees the allocator as its worst path (41842 cells against 40102) and the placed allocator lands worse; drop 2.04% VDD / 2.83% VSS (runs/022-cluster-allocator-and-register-port.rst)
034,2026-12-23,tile,signoff,18.3,0.0,6.9,0,1,11259,69.1,first whole sign-off of the tile (commit 55092c4 layout): 22 checks pass; ir VDD 0.566% over 0.5; one V0.M1.AUX.3 DRC marker; structure and crossings needed configuration entries (runs/034-tile-first-signoff.rst)
035,2026-12-24,tile,final,15.3,0.0,7.2,0,0,11214.2,68.8,M3 and M5 straps of each net every 5.4 um with M5 0.3 um beside the other net's M3 (rail taps at most 3 um apart); detailed route from M2 (no M1 signal wire); ECO round on sign-off parasitics added 886 hold buffers (runs/035-tile-ir-and-drc.rst)
036,2026-12-24,tile,signoff,26.7,0.0,6.9,0,0,11214,68.8,whole sign-off of the run 035 tile: ir VDD 0.189% / VSS 0.181% (1.32 / 1.27 mV) and no judged DRC marker; 24 checks pass; ir and drc fail only on their stale pending rows and record has no row yet (runs/035-tile-ir-and-drc.rst)
037,2026-12-24,cluster,place,-291.0,-24986.5,-10.8,,,10232.6,61.2,clean build of commit b4f3079 in CI's order with the tile register bus staged: register port paths down to -127 ps; the centre match into the ports' pick registers (-249 to -291 ps) remains (runs/037-cluster-register-bus-stage.rst)
038,2026-12-24,tile,signoff,26.7,0.0,5.0,0,0,11147,68.4,whole sign-off of the clean tile build of commit f02a8ac: SIGNOFF PASS; drop 0.189% (1.32 mV); figures recorded in runs/signoff.csv (runs/038-tile-signoff-pass.rst)
039,2026-12-24,cluster,place,-703.9,-112996.1,-6.2,,,10865.2,66.2,receive ports built flat (synthesis estimate -7 ps against -213): their gates lost the unit's name and left the mesh regions for the corner rows; rejected (runs/039-cluster-allocator.rst)
040,2026-12-24,cluster,place,-437.2,-25290.1,-9.9,,,,,flat receive ports with their unnamed gates grouped by connectivity: match path -177 ps but reset release through tile 0 -437 ps and the centre loop alone -173 ps; rejected (runs/039-cluster-allocator.rst)
041,2026-12-24,cluster,place,-284.0,-19734.7,-9.9,,,,,committed RTL with the reset bypass built from kit cells and test_mode bounded at the clock gates: only the centre match (-284 ps) and the register port (-126 ps) miss (runs/039-cluster-allocator.rst)
042,2026-12-24,cluster,route,,,,3341,,,,repairs without wire coupling: placement -360.8 ps and global route still 27950 buffers and 3341 overflow; stopped before detailed routing; rejected (runs/039-cluster-allocator.rst)
043,2026-12-24,cluster,place,-320.7,-44283.6,-8.8,,,,,"allocator as its own unit in a 60 um region at the band's centre, built inside the top: rejected (runs/039-cluster-allocator.rst)"
044,2026-12-24,cluster,place,-96.8,-2391.7,-10.3,,,,,"allocator synthesized apart and its netlist handed to the top: centre credit loop -96.8 ps, match -89.7 ps (runs/039-cluster-allocator.rst)"
045,2026-12-24,cluster,place,-175.5,-6590.8,-10.1,,,,,credit count a cycle behind the match: the centre loop leaves the worst paths; the port read onto the band (-175.5 ps) varies from run to run (runs/039-cluster-allocator.rst)
046,2026-12-24,cluster,final,-69.5,-2608.1,6.1,0,0,12048.8,73.4,"commit a68d4c4 to GDS: placement -110.5 ps, tree -48.2 ps, routed -69.5 ps, all in the allocator; insertion 593.5 ps; no router violation (runs/039-cluster-allocator.rst)"
047,2026-12-24,cluster,signoff,-64.9,,,,,,,"first sign-off of the top on the run 046 layout, stopped in DRC: raw reset 993 ps late at tile 7, allocator -64.9 ps, 1703 ports without a buffer, stale bump copy; IR, routing, LVS, gate-level simulation and crossings pass (runs/047-cluster-first-signoff.rst)"
048,2026-12-24,cluster,route,-89.1,-3196.6,-3.7,6,0,,71.6,allocator in SLVT cells only: tree -38.2 ps but routed -89.1 ps; rejected (runs/039-cluster-allocator.rst)
049,2026-12-24,cluster,final,3.7,0.0,-14.9,0,0,12107.2,73.7,"commit 1061116 to GDS: placement -122.0 ps, tree +31.8 ps, routed +3.7 ps at SS; hold -14.9 ps on core-side inputs; a clean clone gives the same figures (runs/049-cluster-closed-setup.rst)"
050,2026-12-24,cluster,signoff,7.1,,-16.7,,,,,"whole sign-off of the run 049 layout, stopped in DRC (31 of 377 windows): setup met; hold on core-side inputs, removal of cfg_rst_n in shift, 11 pins over the slew limit and the core-side port buffers open (runs/049-cluster-closed-setup.rst)"
051,2026-12-24,cluster,final,-25.5,-166.7,-16.5,19,0,12063.7,73.5,hold check kept on cfg_rst_n in the flow and the rst_n trunk left to repair: routed -25.5 ps in the allocator; rejected (runs/049-cluster-closed-setup.rst)
052,2026-12-24,cluster,final,4.2,0.0,-14.7,30,0,12113.4,73.8,"ECO round of run 049 with slew fixes by pin and two hold cells ahead of cfg_rst_n's synchronizer; sign-off slack and electrical: setup +7.1 ps, removal met, 4 pins over the slew limit, hold -16.5 ps on core-side inputs (runs/049-cluster-closed-setup.rst)"
053,2026-12-24,cluster,signoff,7.1,,-16.5,,,,,"whole sign-off of the run 052 layout, stopped in DRC after 28 of 377 windows: every check that reported passes but slack (hold on core-side inputs) and electrical (4 slew pins, core-side port buffers) (runs/049-cluster-closed-setup.rst)"
054,2026-12-24,cluster,route,-11.4,-37.8,-34.3,411,0,,74.2,"tiles' clock pins fed from the branches and the top's band roots one buffer lower (top 15.8 ps after the tiles at SS): ECO extraction stopped on 19 layout faults; not finished, rejected for this session (runs/049-cluster-closed-setup.rst)"
055,2026-12-24,cluster,signoff,-288.8,,-16.0,,,,,"whole sign-off of the run 052 layout to its end (DRC 54 min at -j 8): FAIL on slack (cfg_rst_n into u_reg_port's synchronizer behind 11 hold buffers; core-side hold), clocks (port skew 83.2 ps against 45.5), electrical (1657 core ports unbuffered), levels and record; DRC open on M5.AUX.3 and V6.S.1-2-3 in the grid's via stacks; 24 checks pass (runs/055-cluster-port-strips.rst)"
056,2026-12-24,cluster,final,-0.1,-0.1,4.8,11,0,12270.2,71.2,"port strips of three rows between each core-side tile edge and the die edge with the core ports' buffers placed in front of their ports; one-cut via stacks from the rails to M7; core pins 0.12 um long; placement -158.7 ps, tree +45.8 ps, routed -0.1 ps; hold +4.8 ps (runs/055-cluster-port-strips.rst)"
057,2026-12-24,cluster,signoff,5.7,,3.7,,,,,sign-off's slack and electrical checks alone on the run 056 layout: slack passes in both modes at every corner; electrical fails on the rst_n trunk's first leg (0.540 ns) and 34 ports without a buffer (runs/055-cluster-port-strips.rst)
058,2026-12-24,tile,signoff,26.7,0.0,5.0,0,0,11147,68.4,"whole sign-off of the tile in the run 056 build folder: SIGNOFF PASS, recorded (runs/055-cluster-port-strips.rst)"
059,2026-12-24,cluster,signoff,5.7,,3.7,,,,,whole sign-off of the run 056 layout stopped in DRC: IR drop fails in the port strips (VDD 3.80% and VSS 2.39% against 1.9%) where only one M8 strap crosses each strip; electrical as in run 057 (runs/059-cluster-port-skew.rst)
060,2026-12-24,cluster,final,13.1,0.0,5.9,3,0,12019.3,69.7,M6 straps along the port strips' rails with vias to the tiles' M7 straps; port buffers given back at the ECO and to the scan ports at placement; rst_n trunk stations up the west channel; port registers' clock leaves delayed toward the median (77 buffers); placement -147.1 ps (runs/059-cluster-port-skew.rst)
061,2026-12-24,cluster,signoff,30.4,,2.9,,0,,,whole sign-off of the run 060 layout: every check passes but goals (half duplicates) and four pending rows that nothing fails under any more; port skew 31.4 ps; IR 1.29%; DRC clean over 377 windows (runs/059-cluster-port-skew.rst)
062,2026-12-24,cluster,final,-5.6,-18.4,5.1,40,0,,,placement repair with area priced lower and reachable ends closed: placement -94.8 ps but the tree +17.7 ps and routed -5.6 ps; rejected (runs/059-cluster-port-skew.rst)
063,2026-12-24,cluster,eco,-32.1,,5.6,10,13,,,mesh regions dropped before the placement's repair and port registers held to the band ends: placement +43.7 ps; the ECO's router left 13 violations in the allocator after two rounds; rejected (runs/059-cluster-port-skew.rst)
064,2026-12-24,cluster,final,-24.5,-780.6,5.5,668,0,12227.9,70.9,mesh regions dropped before the placement's repair: placement +56.1 ps; routed -24.5 ps with an overflow of 668; rejected (runs/059-cluster-port-skew.rst)
065,2026-12-24,cluster,signoff,30.4,,2.9,,0,,,"whole sign-off of the run 060 layout with the corrected pending list: SIGNOFF OPEN, 29 checks pass, only the half-duplicate goal open (runs/059-cluster-port-skew.rst)"
066,2026-12-24,cluster,final,-140.1,-586.4,5.4,6,0,12141.5,70.4,mesh port buffers and repair cells joined to the mesh regions: placement -141.1 ps (the repair moves and legalizes cells itself); the ECO put a slew buffer at a tile's corner (-140.1 ps); with the ECO's buffers at their pins -9.2 ps (066b); rejected (runs/066-cluster-placement-repair.rst)
067,2026-12-24,cluster,final,-17.4,-48.2,7.3,13,0,12275.6,71.2,mesh regions dropped before the placement's repair with the ECO fix: placement +42.5 ps; routed -17.4 ps from the allocator into the west receive units (runs/066-cluster-placement-repair.rst)
068,2026-12-24,cluster,final,12.4,0.0,6.0,4,0,12019.3,69.7,run 060 flow with the ECO's slew buffers at their pins: placement -147.1 ps (runs/066-cluster-placement-repair.rst)
069,2026-12-24,cluster,final,0.1,0.0,4.9,5,0,12287.4,71.3,run 067 with the allocator held to the band's middle in global placement: placement +42.7 ps; routed +0.1 ps (runs/066-cluster-placement-repair.rst)
070,2026-12-24,cluster,final,2.4,0.0,5.7,1,0,12153.4,70.5,run 069 with the global route's repair at area_per_period 10 and a second round: overflow 578 after global route; rejected (runs/066-cluster-placement-repair.rst)
071,2026-12-24,cluster,final,10.9,0.0,5.0,6,0,12288.8,71.3,run 069 with the ECO's setup repair to +10 ps: placement +42.7 ps (hold -0.0 ps ideal); tree +32.5 ps; routed +10.9 ps setup and +5.0 ps hold (runs/066-cluster-placement-repair.rst)
072,2026-12-24,cluster,signoff,22.6,,1.2,,,,,whole sign-off of the run 071 layout stopped before DRC: slack passes (hold +1.2 ps at the mesh response ports); electrical fails on 3 slew pins of one scan flop's net behind an ECO slew buffer (runs/066-cluster-placement-repair.rst)
073,2026-12-24,cluster,final,11.2,0.0,4.7,4,0,12288.8,71.3,run 071 with the ECO's slew buffers beside their drivers (runs/066-cluster-placement-repair.rst)
074,2026-12-24,cluster,final,10.6,0.0,8.0,4,0,12376.5,71.8,run 073 with the ECO's hold repair below 8 ps: placement +42.7 ps; routed +10.6 ps setup and +8.0 ps hold (runs/066-cluster-placement-repair.rst)
075,2026-12-24,cluster,signoff,,,-2.3,,,,,"whole sign-off of the run 074 layout stopped before DRC: electrical passes; hold fails by 2.3 ps at mesh0_rsp_flit[19] into its receive register, +17.3 ps by the flow (sign-off's extraction puts the clock there 31 ps later) (runs/066-cluster-placement-repair.rst)"
076,2026-12-24,cluster,final,10.6,0.0,8.0,4,0,12376.5,71.8,run 074 with the cuts' resistance set before the flow's extraction: every figure equal; not kept (runs/066-cluster-placement-repair.rst)
077,2026-12-24,cluster,final,10.3,0.0,9.9,517,0,12656.3,73.4,run 074 with 25 ps more hold margin behind the mesh inputs: 6947 hold buffers; overflow 517 after the ECO's global route and no router violation (runs/066-cluster-placement-repair.rst)
078,2026-12-24,cluster,signoff,,,,,,,,whole sign-off of the run 077 layout stopped in DRC: slack passes; electrical fails on 6 slew pins behind hold buffers legalized up to 29 um from their pins (runs/066-cluster-placement-repair.rst)
079,2026-12-25,cluster,final,-48.2,-48.2,10.4,119,0,12506.2,72.5,run 077 with 18 ps behind the mesh inputs and a second slew round on the routed wires: one endpoint misses setup by 48.2 ps; rejected (runs/066-cluster-placement-repair.rst)
080,2026-12-25,cluster,final,-146.5,-4374.6,3.8,510,0,12433.8,72.1,run 077 with the kit's hold cells freed for the ECO's hold repair: 4410 cells; setup -146.5 ps; rejected (runs/066-cluster-placement-repair.rst)
081,2026-12-25,cluster,final,4.0,0.0,3.4,456,0,12667.0,73.4,run 077 with a second slew round on the routed wires: routed +4.0 ps setup and +3.4 ps hold (runs/066-cluster-placement-repair.rst)
082,2026-12-25,cluster,signoff,9.8,,4.1,,,,,whole sign-off of the run 081 layout stopped after slack: slack passes; electrical fails on 5 slew pins at up to 0.337 ns that the flow had under 280 ps (runs/066-cluster-placement-repair.rst)
083,2026-12-25,cluster,final,-16.5,-45.3,-11.0,394,0,12751.0,73.9,run 081 with the ECO's slew limit at 250 ps: 327 and 142 cells in the two rounds; setup -16.5 ps and hold -11.0 ps; rejected (runs/066-cluster-placement-repair.rst)
084,2026-12-25,cluster,final,10.5,0.0,8.1,0,0,12487.0,72.4,regions for global placement only and the ECO in two rounds on parasitics extracted from the DEF as sign-off extracts them: placement +42.7 ps; 5252 hold buffers; the flow's own extraction read the same layout at -9.4 ps (runs/084-cluster-eco-extraction.rst)
085,2026-12-25,tile,signoff,26.7,0.0,5.0,0,0,11147,68.4,whole sign-off of the tile rebuilt on a new machine from commit 25604db: SIGNOFF PASS with the figures of run 058 (runs/084-cluster-eco-extraction.rst)
086,2026-12-25,cluster,signoff,10.9,,8.1,,,,,sign-off's slack and electrical checks of the run 084 layout: both pass (runs/084-cluster-eco-extraction.rst)
087,2026-12-25,cluster,signoff,10.9,,8.1,,0,12487,72.4,"whole sign-off of the run 084 layout: SIGNOFF OPEN, 29 checks pass, only the half-duplicate goal open; port skew 44.6 ps against 45.45 (runs/084-cluster-eco-extraction.rst)"
088,2026-12-25,tile,bench,,,,,,,,tracker entry done when its op enters the RMW unit (commit 5933b16): half duplicate 277.90 GB/s against the model's 280.1 (runs/088-entry-release.rst)
089,2026-12-25,tile,bench,,,,,,,,coalescer entry freed when its response is taken (commit 0caa0b1): half duplicate 280.91 GB/s against the model's 280.3 (runs/088-entry-release.rst)
090,2026-12-25,tile,final,18.0,0.0,6.1,0,0,11171.1,68.6,tile flow on commit 0caa0b1: 66630 cells (runs/088-entry-release.rst)
091,2026-12-25,tile,signoff,29.5,,5.4,,,11171,68.6,sign-off logic timing and layout groups of run 090: 18 checks pass (runs/088-entry-release.rst)
092,2026-12-25,cluster,eco,,,,,,,,top on the run 090 tile: the second ECO round stopped at a held net of the reset trunk; fixed by commit aae5985 (runs/088-entry-release.rst)
093,2026-12-25,cluster,final,6.7,0.0,8.0,0,0,12089.7,70.1,top on the run 090 tile after commit aae5985: port skew 57.8 ps at SS with 178 registers beyond 45.45; 8591 hold buffers (runs/088-entry-release.rst)
094,2026-12-25,tile,final,12.3,0.0,8.0,0,0,11217.2,68.9,tile flow on commit b5c1db6 (scratchpad read from the accepted op): 66909 cells (runs/088-entry-release.rst)
095,2026-12-25,cluster,cts,,,,,,,,five trials of the port registers' clock on the run 084 tile (mesh roots and aims): 30.7 to 39.8 ps after the tree or 36.0 ps routed; rejected (runs/095-cluster-port-roots-and-grid.rst)
096,2026-12-25,cluster,final,12.3,0.0,7.5,1,0,,,mesh units on clock roots of their own aimed at the mean of clk (commit 9cdad3a) on the run 084 tile: port skew 19.6 ps at SS and 14.7 at FF (sign-off timing group 18.7); 6641 ECO hold buffers (runs/095-cluster-port-roots-and-grid.rst)
097,2026-12-25,cluster,final,9.9,0.0,7.9,0,0,12548.5,72.8,grid with the tiles' straps across the port strips and west VSS straps (commit 6993c40) on the run 093 build: drop VDD 0.827% and VSS 0.935% (sign-off power and drop with the tile's power); DRC and LVS pass (runs/095-cluster-port-roots-and-grid.rst)
098,2026-12-25,tile,signoff,18.2,,7.8,0,0,11217,68.9,whole sign-off of the tile of commit b5c1db6 (flow run 094): SIGNOFF PASS; drop 0.216% (runs/095-cluster-port-roots-and-grid.rst)
099,2026-12-25,cluster,route,,,,,,,,top with the new roots and grid merged: global route stopped at tile 0's southwest corner (158%) under the west straps' stacks; straps kept over the band only by commit d16833b (runs/095-cluster-port-roots-and-grid.rst)
100,2026-12-25,cluster,final,29.4,0.0,5.8,0,0,12208.4,70.8,top on the run 094 tile after commit d16833b: port skew 20.5 ps at SS and 17.0 at FF; 7317 + 462 ECO hold buffers (runs/095-cluster-port-roots-and-grid.rst)
101,2026-12-25,cluster,signoff,,,,,,,,whole sign-off of the run 100 layout: killed by the out-of-memory handler after 8 minutes; its first checks passed and its netlist and parasitics gave the flat timing and clock report (runs/095-cluster-port-roots-and-grid.rst)
102,2026-12-25,cluster,signoff,,,,,0,12208,70.8,sign-off's layout group on the run 100 layout: placement grid power drop and routing pass; drop VDD 1.07% and VSS 1.44% (southwest corner rows) at the virus power; per copy within 1.21% at 1.25 times (runs/095-cluster-port-roots-and-grid.rst)
104,2026-12-25,cluster,signoff,,,,,,,,sign-off's equivalence rtl and gate-simulation checks on the run 100 layout: all pass (runs/095-cluster-port-roots-and-grid.rst)
103,2026-12-25,cluster,signoff,,,,,,,,sign-off's decks group on the run 100 layout: LVS passes; DRC was still running at the end of the session (runs/095-cluster-port-roots-and-grid.rst)
105,2026-12-25,both,final,29.4,0.0,5.8,0,0,12208.4,70.8,clean rebuild of both levels from an empty build on commit 3598b4e: the tile and the top equal runs 094 and 100 (runs/105-clean-rebuild.rst)
106,2026-12-25,tile,signoff,18.2,,7.8,,0,11217.2,68.9,whole sign-off of the run 105 tile with --record: SIGNOFF PASS; figures equal run 098's (runs/105-clean-rebuild.rst)
107,2026-12-25,cluster,signoff,30.4,,6.2,,0,12208.4,70.8,whole sign-off of the run 105 top with --record: SIGNOFF FAIL on one pin over the slew limit (load_slew17763/A 0.3251 ns against 0.32); every other check passes; DRC judged for the first time on this layout (runs/105-clean-rebuild.rst)
108,2026-12-25,both,final,27.7,0.0,5.0,1,0,,,clean rebuild on commit fdfe599 (slew buffers halfway to far loads): no slew miss but an ECO global-route overflow of 1; the flow gate stopped make signoff (runs/105-clean-rebuild.rst)
109,2026-12-25,both,final,29.1,0.0,5.7,2,0,,,clean rebuild on commit a89b4c7 (only loads over 50 um): no slew miss but an overflow of 2; the flow gate stopped make signoff (runs/105-clean-rebuild.rst)
110,2026-12-25,cluster,final,29.4,0.0,5.5,0,0,12208.4,70.8,top ECO and final stages redone in the run 109 build on commit de7a77f (only the second slew round moves buffers): overflow 0 and no slew miss (runs/105-clean-rebuild.rst)
111,2026-12-25,cluster,signoff,30.4,,6.3,,0,12208.4,70.8,whole sign-off of the run 110 top with --record (record not committed): SIGNOFF FAIL on levels only (the rebuilt tile's GDS differed from the judged one in its time stamps); 29 checks pass; power and drop left the tiles out (runs/105-clean-rebuild.rst)
112,2026-12-25,tile,signoff,18.2,,7.8,,0,11217.2,68.9,whole sign-off of run 109's tile GDS: SIGNOFF PASS with the record compared (runs/105-clean-rebuild.rst)
113,2026-12-25,cluster,signoff,,,,,,,,sign-off's levels power and ir checks of the run 110 top with tile run 112: all pass; 277.11 mW; drop VDD 1.07% and VSS 1.44% (runs/105-clean-rebuild.rst)
114,2026-12-25,both,final,29.4,0.0,5.5,0,0,12208.4,70.8,clean make signoff of commit 59f3124 from an empty build: both levels equal runs 105 (tile) and 110 (top); the flow gate passed on both (runs/114-release.rst)
115,2026-12-25,tile,signoff,18.2,,7.8,,0,11217.2,68.9,whole sign-off of the run 114 tile with --record in make signoff: SIGNOFF PASS (27 checks) (runs/114-release.rst)
116,2026-12-25,cluster,signoff,30.4,,6.3,,0,12208.4,70.8,whole sign-off of the run 114 top with --record in make signoff: SIGNOFF PASS (30 checks; levels on run 115); 277.11 mW; drop VDD 1.07% VSS 1.44%; port skew 20.5 ps at SS (runs/114-release.rst)
117,2026-12-26,tile,signoff,18.2,,7.8,,0,11217.2,68.9,release run of the run 114 tile (--release on commit df8a63e): SIGNOFF PASS (28 checks; record compared and met) (runs/114-release.rst)
118,2026-12-26,cluster,signoff,30.4,,6.3,,0,12208.4,70.8,release run of the run 114 top (--release on commit df8a63e): SIGNOFF PASS (31 checks; levels on run 115; record compared and met): release 1.0 (runs/114-release.rst)
119,2026-12-26,cluster,bench,,,,,,,,"rate runs over seeds 1 to 100 on the RTL of commit 2f17025: workload mean 281.45 GB/s, half duplicate mean 280.52 (278.49 to 281.16, 12 below 280), random port mean 257.71 (251.84 to 263.92); fixed round trip keeps the goal up to 16 cycles (runs/119-register-port-core-reset.rst)"
120,2026-12-26,both,final,11.6,0.0,7.8,0,0,12462.3,72.3,"rebuild on commit 2f17025 (register port's core-reset view): tile equals run 114; the top's flow gate failed on 2 unconstrained endpoints, reg_addr[1:0], which reach nothing (runs/119-register-port-core-reset.rst)"
121,2026-12-26,tile,signoff,18.2,,7.8,,0,11217.2,68.9,whole sign-off of the run 120 tile with --record: SIGNOFF PASS (27 checks); figures equal run 115 (runs/119-register-port-core-reset.rst)
122,2026-12-26,cluster,signoff,,,,,,,,"sign-off's electrical, constrained and sdc checks of the run 120 top: electrical passed; the other two had not ended after 45 minutes when the machine was replaced (runs/119-register-port-core-reset.rst)"
123,2026-12-26,cluster,final,,,,,,,,top rebuilt on commit 53b0f98 (flow gate leaves out inputs that reach nothing): lost with the machine during its ECO (runs/119-register-port-core-reset.rst)
124,2026-12-26,both,final,11.6,0.0,7.8,0,0,12462.3,72.3,clean make signoff of commit 53b0f98 from an empty build: tile equals run 114; top equals run 120; the flow gate passed on both (runs/119-register-port-core-reset.rst)
125,2026-12-26,tile,signoff,18.2,,7.8,,0,11217.2,68.9,whole sign-off of the run 124 tile with --record in make signoff: SIGNOFF PASS (27 checks); figures equal run 115 (runs/119-register-port-core-reset.rst)
126,2026-12-26,cluster,signoff,11.9,,7.7,,0,12462.3,72.3,"whole sign-off of the run 124 top with --record in make signoff: SIGNOFF FAIL on structure alone (unread reg_addr[0] and reg_addr[1] not listed); 29 checks pass; 277.81 mW; its figures are the record (runs/119-register-port-core-reset.rst)"
127,2026-12-26,cluster,signoff,,,,,,,,structure check alone of the run 124 top after commit 09ee70e lists reg_addr[1:0] as unread inputs: PASS (7 of 7 items) (runs/119-register-port-core-reset.rst)
128,2026-12-26,cluster,signoff,11.9,,7.7,,0,12462.3,72.3,"release run of the run 124 top (--release on commit e9f8508): SIGNOFF PASS (31 checks; record compared and met); levels on run 125 (runs/119-register-port-core-reset.rst)"
129,2026-12-26,tile,signoff,18.2,,7.8,,0,11217.2,68.9,"release run of the run 124 tile (--release on commit e9f8508): SIGNOFF PASS (28 checks; record compared and met) (runs/119-register-port-core-reset.rst)"
