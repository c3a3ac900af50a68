run,commit,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,e243355,synthesis,-334.4,,,,,42259.6,152899,QUEUE_PAIRS 128; unbuffered slack at zero margin; synthesis estimate misses the 12% margin
002,f7a80e9,synthesis,+8.0,,,,,34764.8,100631,QUEUE_PAIRS 48; synthesis layout estimate against the 12% margin
003,70980c5,global route (detailed routing stopped: DRT-0073),-174.5,-825.8,1.0,6 gcells,,38068.6,113437,first floorplan: 2781 macro pins off the M4 tracks; global-route estimate
004,2ee77d2,detailed route,,,,0,427,,114940,macros on the M4 tracks; shorts left OpenRCX without parasitics
005,2ee77d2+,detailed route,,,,0,303,,,rows 4 um clear of macro sides; fetch channel 16 um
006a,2ee77d2+,detailed route,,,,0,329,,,tag context two channels above the tag table
006b,c992666,sign-off,+59.0,0.0,+8.6,0,0,38649.6,115846,tag context 3 um east of the M7-M9 straps; first whole sign-off: IR 7.07/7.60%
007,44c5f7f,sign-off,+38.1,0.0,+2.9,0,0,,116122,M7 every 10 um and M8 every 25 um; sign-off open on one hold endpoint (-0.56 ps) and VSS drop 3.41%
008,2f9b327+,sign-off (ir and slack only),+81.4,0.0,+10.2,3 M6 edges,0,,118142,M8 and M9 straps every 10 um; SDC read after the SPEF; ECO hold margin 10 ps; sign-off IR 1.80/1.83% and hold +9.3 ps
010,caf3608,sign-off (stopped after corners),+66.4,0.0,+10.9,4 M6 edges,0,,121545,review fixes (RTL b13bf0b) on the frozen outline; gate simulation of ring failed on a bench window of the CQ busy bit; derived outline first left 488 router violations
011,83e249e,sign-off,+66.4,0.0,+10.9,4 M6 edges,0,,121545,same layout as 010 with the bench window fixed; sign-off setup +74.0 ps hold +8.8 ps IR 1.51/1.53%
012,0c05450+,layout (012c),+59.2,0.0,+11.4,5 M6 edges,0,,120905,die 65,707 um2; core sized at 62% from the synthesized area; macros stepped off the M5 tracks; 012a and 012b left 313 and 396 router violations at the tag context pins
015,ecbbc31+,layout (015c),+72.9,0.0,+11.7,1 edge,0,,121256,die 65,696 um2; fitted RC in every estimate; east pins split; short trunk; tag channels 12 um (015a +47.9 ps and 015b +49.1 ps before them)
016,d975033,sign-off (failed electrical),+41.7,0.0,+11.4,2 edges,0,36032.5,118454,die 65,685 um2 at 61.6% after the tree; refit on 015c in every estimate; rebuilt identically from a clean checkout; layer values of two fits within 3%
017,bab23af,sign-off (release),+41.7,0.0,+11.4,2 edges,0,36032.5,118455,SIGNOFF PASS with --release from a clean checkout of 4b3a141; sign-off setup +49.7 ps hold +11.3 ps IR 1.33/1.28%; ECO repairs the slew of scan_en's loads (one buffer and one resize); electrical 13 of 13; views from this layout
018,6734014,sign-off (goal missed),+30.2,0.0,+11.4,56 edges (incremental),0,,119394,release 1.1 ECO on run 017: 944 cells added 5 removed none moved; sign-off setup +41.6 ps hold +11.3 ps; frozen 10 of 10; nets_rerouted 2271 over the goal of 1800 (listed)
019,c43daff,ECO through fill (frozen and goals),+24.5,0.0,+10.6,8 edges (incremental),0,,119394,release 1.1 ECO with the cone under a density limit and swaps held back while the repair routes: 944 cells added 5 removed none moved; nets_rerouted 1592 within the goal of 1800 (signoff --only frozen,goals); first pass 822 markers against 1838
020,e8e70aa,sign-off (release),+24.5,0.0,+10.6,8 edges (incremental),0,,119394,SIGNOFF PASS with --release for nqe_eco from a clean checkout of e8e70aa (setup +28.7 ps hold +10.3 ps 112.83 mW; frozen 10 of 10; nets_rerouted 1592 of at most 1800) and for nqe from a clean checkout of 79c8db2 (figures of run 017); DEFs equal to runs 017 and 019
021,d6933c9,sign-off (021e; whole run with --record),+65.2,0.0,+10.1,1 edge,0,32398.4,92113,release 2.0: held-vector tag allocation and RTL clock gates (80126 synthesized cells); die 322.65 x 187.92 um (60632 um2); tree through the gates with later clocks for macro writers and scan chains along the tree; 021a left 22 router violations at the tag context at the least core width; 021b failed sign-off equivalence (the scan restitch moved a shared cell to scan_out); 021c shifted five chains inverted (a shared inverter stayed on the old last flop); 021d keeps each last flop (scan shift 17 of 17, EQUIVALENT) but sign-off could not read the RTL (a gated unpacked array read back as a memory); 021e with packed arrays is the layout kept; SIGNOFF PASS 28 checks on a clean checkout of 3f9c0be (setup +71.5 ps hold +10.4 ps IR 1.40/1.32% 97.8 mW)
022,4b5e50c,sign-off (release),+65.2,0.0,+10.1,1 edge,0,32398.4,92113,SIGNOFF PASS with --release (29 checks) for release 2.0 from a clean checkout of 4b5e50c; final DEF byte-identical to run 021e; sign-off setup +71.5 ps hold +10.4 ps IR 1.40% 97.81 mW goals 7 of 7; make checks passed but the listed correlation (60.9% of 13774 nets; 5 of 46067 endpoints)
023,eed6d3a,sign-off groups (023f; --only with --record),+96.7,0.0,+7.8,2 gcells,0,32398.4,91652,release 2.1: fetch buffer as one west column and the core at 1.6:1 (die 309.96 x 195.48 um 60591 um2 1.586:1); 023a left 6 router markers at tag context bank 2 (east macros now keep the grid phase of 2.0); 023b +51.0 ps; 023c with a 40 um west band -11.6 ps at global route; 023d +63.0 ps passed 27 of 28 sign-off checks and failed the clock slew (64.96 ps at TT against 60); 023e tree at 45 ps +14.3 ps; 023f tree at 50 ps kept: sign-off setup +99.0 ps hold +5.9 ps IR 1.63/1.29% 96.8 mW clock slew 45.2 ps; mutants 30 of 30 and 20 of 20 (023d)
024,9757ad7,sign-off (release),+96.7,0.0,+7.8,2 gcells,0,32398.4,91652,SIGNOFF PASS with --release (29 checks) for release 2.1 from a clean checkout of 9757ad7; final DEF byte-identical to run 023f; sign-off setup +99.0 ps hold +5.9 ps clock slew 45.2 ps IR 1.63/1.29% 96.77 mW goals 7 of 7; mutants 30 of 30 and 20 of 20; make checks passed but the listed correlation (61.8% of 15029 nets; 9 of 46067 endpoints); local CI 10 of 10 in 20 minutes beside it
025,5515a2f,sign-off (025b; whole run with --record),+53.0,0.0,+11.1,4 edges,0,32482.2,93639,release 3.0 at 0.800 ns (1.25 GHz) on the 2.1 floorplan; 025a (2.1 RTL) held every margin narrowly (synthesis -7.0 ps by the estimate before the clock latency; +1.5 ps beyond 40 ps after the tree with cmd_ready to 1024 data registers latest); 025b with the command output loaded only while empty: +6.0/+18.0/+15.4 ps beyond 96/64/40 ps; 025c tag table in two rows did not fit the floorplan (PPL-0076 then MPL-0041); SIGNOFF PASS 28 checks goals 8 of 8 (setup +61.4 ps hold +8.1 ps clock slew 37.2 ps IR 1.88/1.95% on on-die pads 103.1 mW); mutants 30 of 30 and 20 of 20; make checks passed but the listed correlation (61.7% of 15748 nets; 12 of 46067 endpoints beyond 40 ps)
026,f762642,sign-off (release),+53.0,0.0,+11.1,4 edges,0,32482.2,93639,SIGNOFF PASS with --release (29 checks) for release 3.0 from a clean checkout of f762642 in 78 minutes; final DEF byte-identical to run 025b; views equal but the SPEF date lines and GDS header dates; sign-off setup +61.4 ps hold +8.1 ps clock slew 37.2 ps IR 1.88/1.95% 103.12 mW goals 8 of 8 (period 0.800 ns); mutants 30 of 30 and 20 of 20; make checks passed but the listed correlation (61.7% of 15748 nets; 12 of 46067 endpoints); local CI 10 of 10 in 16.5 minutes beside it
027,441882e,sign-off (whole run with --record),+39.6,0.0,+12.6,1 edge,0,32511.2,89767,release 3.1: 3.0 with the arbiter setting aside room for grants in flight and the SQ head wrapping by the queue size (b60bf37; two new checks of the queue-and-fetch unit bench fail on the 3.0 RTL and pass) and hold repair with the set-up's delay cells (441882e: 3410 hold cells of them 3218 delay cells against 6450 buffers); +20.0/+9.2/+4.5 ps beyond 96/64/40 ps; SIGNOFF PASS 28 checks goals 8 of 8 (setup +43.9 ps hold +11.8 ps clock slew 45.3 ps IR 1.55/1.68% on on-die pads 101.3 mW); mutants 30 of 30 and 20 of 20; make checks passed but the listed correlation (62.3% of 15962 nets; 20 of 46067 endpoints beyond 40 ps); local CI 10 of 10 in 16.0 minutes on 39039ce
028,a135cd2,sign-off (release),+39.6,0.0,+12.6,1 edge,0,32511.2,89767,SIGNOFF PASS with --release (29 checks) for release 3.1 from a clean checkout of a135cd2 in 77 minutes; final DEF byte-identical to run 027; views equal but the SPEF date lines and GDS header dates; sign-off setup +43.9 ps hold +11.8 ps clock slew 45.3 ps IR 1.55/1.68% 101.33 mW goals 8 of 8 (period 0.800 ns); mutants 30 of 30 and 20 of 20; make checks passed but the listed correlation (62.3% of 15962 nets; 20 of 46067 endpoints)
029,ad26c55,sign-off (whole run with --record),+33.6,0.0,+11.7,4 edges,0,32447.3,90284,release 3.2: 3.1 with the arbiter counting each grant in flight by what it takes (a grant being sized by its size and one not yet sized as one entry; fetch leaves that entry) and the class of a found search kept for the next choice (ad26c55); new unit-bench check fetch_rate (one-entry bursts with reads after 240 cycles) 1829 entries in 4000 cycles on 44f493f and 2000 now; +20.0/+9.9/+2.6 ps beyond 96/64/40 ps; 3309 hold cells of them 3116 delay cells; die 310.230 x 195.480 um; SIGNOFF PASS 28 checks goals 8 of 8 (setup +35.3 ps hold +11.6 ps clock slew 38.5 ps IR 1.63/1.76% on on-die pads 102.9 mW); mutants 30 of 30 and 20 of 20; make checks passed but the listed correlation (61.0% of 14993 nets; 2 of 46085 endpoints beyond 40 ps)
030,fb22899,sign-off (release),+33.6,0.0,+11.7,4 edges,0,32447.3,90284,SIGNOFF PASS with --release (29 checks) for release 3.2 from a clean checkout of fb22899 in 81 minutes; final DEF byte-identical to run 029; views equal but the SPEF date lines and GDS header dates; sign-off setup +35.3 ps hold +11.6 ps clock slew 38.5 ps IR 1.63/1.76% 102.91 mW goals 8 of 8 (period 0.800 ns); mutants 30 of 30 and 20 of 20; make checks passed but the listed correlation (61.0% of 14993 nets; 2 of 46085 endpoints); local CI 10 of 10 in 19.0 minutes beside it
031,f1702f5,sign-off (whole run),+33.6,0.0,+11.7,4 edges,0,32447.3,90284,3.2 layout rebuilt unchanged; tests alone changed: control unit bench raises every interrupt vector (irq_every_vector and irq_order_all) and sign-off's faults check plants the lowest-vector group fault (group_any reading 7 of 8 bits) which that bench must report; SIGNOFF PASS 30 checks (faults 1 of 1) with the figures of run 029 (setup +35.3 ps hold +11.6 ps IR 1.63/1.76% 102.91 mW); make checks passed but the listed correlation; local CI 10 of 10 in 22.7 minutes
032,fea760c,sign-off (whole run),+33.6,0.0,+11.7,4 edges,0,32447.3,90284,3.2 layout of run 031 unchanged; testbench alone changed (copied from the locked testbench): the interrupts run raises the vector at the top of each group of eight alone and 15 16 23 behind a waiting 127 (55073 cycles); with the group fault planted sign-off's bench check fails the interrupts run (15 of 16 items); 146 of 146 injected faults caught; SIGNOFF PASS 30 checks with the figures of run 029 (setup +35.3 ps hold +11.6 ps IR 1.63/1.76% 102.91 mW mutants 30 of 30 and 20 of 20); make checks passed but the listed correlation; local CI 10 of 10 in about 25 minutes
