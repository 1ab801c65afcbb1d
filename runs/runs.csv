run,name,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells
4,rtl-first-place,place,-24.0,-950.2,-2.7,0.099,n/a,12017.1,72825
5,rtl-port-path,place,-54.7,-3510.4,-2.7,0.100,n/a,11995.1,72875
6,snapshot-vt-kept,place,0.9,0.0,-2.7,0.100,n/a,12561.1,77749
7,snapshot-vt-repair,place,54.4,0.0,-2.7,0.100,n/a,12513.2,77876
8,snapshot-scan-tree,place,51.4,0.0,-2.7,0.099,n/a,12551.2,78134
9,cts-macro-leaf,cts,-112.5,-302.2,-249.0,n/a,n/a,n/a,n/a
10,cts-macro-buffer,cts,-0.04,0.0,10.0,n/a,n/a,13530.8,90777
11,cts-macro-tree-trial,cts,-84.5,-135.3,-48.8,n/a,n/a,n/a,n/a
12,cts-skew-40,cts,39.9,0.0,10.0,n/a,n/a,13420.4,89537
13,grt-stock-adjustment,global_route,39.0,0.0,-2.9,4,n/a,13420.4,89537
14,grt-horizontal-015,global_route,39.1,0.0,-4.4,0,n/a,13420.4,89537
15,grt-horizontal-020,global_route,39.1,0.0,-3.2,0,n/a,13420.4,89537
16,route-first,finish,81.4,0.0,1.3,0,0,13630.9,93001
17,route-enable-repair,finish,72.9,0.0,5.9,0,0,13623.1,92911
18,route-port-buffers,finish,92.0,0.0,6.1,0,0,13704.6,93977
19,route-port-buffers-lvt,finish,76.0,0.0,2.3,0,0,13701.8,93753
20,route-scan-enable-kept,finish,65.4,0.0,6.5,0,0,13673.0,93769
21,signoff-run-20,signoff,n/a,n/a,n/a,n/a,n/a,n/a,n/a
22,grt-qp48-m6-015,global_route,24.5,0.0,-5.5,1,n/a,12744.6,84617
23,grt-qp48-m4-m6-015,global_route,24.8,0.0,-5.2,1,n/a,12744.6,84617
24,grt-qp48-m6-010,global_route,29.8,0.0,-5.1,0,n/a,12744.6,84617
25,route-qp48,finish,60.1,0.0,7.2,0,0,12927.8,87858
26,signoff-route-qp48,signoff,63.6,0.0,7.1,0,0,12928,87858
27,eco-slew,eco,60.1,0.0,7.2,n/a,0,12927.9,87858
28,signoff-eco,signoff,63.6,0.0,7.1,0,0,12928,87858
29,route-flow-sdc,finish,50.3,0.0,6.4,0,0,12938.3,88244
30,route-fixed-outline,finish,49.2,0.0,7.7,0,0,12894.6,87519
31,route-unloaded-buffers,finish,50.6,0.0,7.5,1,0,12888.8,87213
32,signoff-subset-29,signoff,68.5,0.0,5.6,n/a,n/a,12938.3,88244
33,signoff-subset-30,signoff,54.9,0.0,5.0,n/a,n/a,12894.6,87519
34,signoff-subset-31,signoff,61.8,0.0,6.0,n/a,n/a,12888.8,87213
35,kit-eco-trial,eco,17.8,0.0,7.8,n/a,0,13494.7,91552
36,route-declared-size-resets,finish,57.7,0.0,8.1,1,0,12908.7,87369
37,signoff-route,signoff,66.4,0.0,6.2,0,0,12909,87369
38,kit-eco,eco,17.3,0.0,8.7,n/a,0,13535.3,91522
39,signoff-kit-eco,signoff,32.3,0.0,8.3,0,0,13535,91522
40,release-signoff-base,signoff,66.4,0.0,6.2,0,0,12909,87369
41,release-signoff-kit-eco,signoff,32.3,0.0,8.3,0,0,13535,91522
42,rebuild-1.0-base-slack,signoff-slack,66.4,0.0,6.2,n/a,n/a,12908.7,87369
43,scan-leaf-serpentine-slack,signoff-slack,66.5,0.0,6.5,n/a,n/a,12295.9,76321
44,scan-leaf-short-path-slack,signoff-slack,64.5,0.0,7.1,n/a,n/a,12273.4,75995
45,signoff-scan-leaf-base,signoff,64.5,0.0,7.1,0,0,12273,75995
46,kit-eco-scan-leaf,eco,15.2,0.0,5.8,n/a,0,12886.5,79986
47,signoff-kit-eco-scan-leaf,signoff,30.2,0.0,8.1,0,0,12887,79986
48,release-1.1-signoff-base,signoff,64.5,0.0,7.1,0,0,12273,75995
49,release-1.1-signoff-kit-eco,signoff,30.2,0.0,8.1,0,0,12887,79986
50,idle-power-base,power,n/a,n/a,n/a,n/a,n/a,12273,75995
51,idle-power-kit-eco,power,n/a,n/a,n/a,n/a,n/a,12887,79986
52,views-timing-base-and-eco,views,n/a,n/a,n/a,n/a,n/a,n/a,n/a
53,bench-review-cases-faults,bench,n/a,n/a,n/a,n/a,n/a,n/a,n/a
54,bench-mutants-release-1.2,bench,n/a,n/a,n/a,n/a,n/a,n/a,n/a
55,release-1.2-signoff-base,signoff,64.5,0.0,7.1,0,0,12273,75995
56,release-1.2-signoff-kit-eco,signoff,30.2,0.0,8.1,0,0,12887,79986
57,qp96-synth-first,synth,n/a,n/a,n/a,n/a,n/a,12276.3,87470
58,qp96-trial-layout,route,43.2,0.0,2.6,1,0,15529.1,103026
59,qp96-spread-64-chunks,bench,n/a,n/a,n/a,n/a,n/a,n/a,n/a
60,qp96-grouped-pick-layout,route,53.3,0.0,3.9,3,0,15523.9,103701
61,qp96-spread-128-chunks,bench,n/a,n/a,n/a,n/a,n/a,n/a,n/a
62,qp96-first-pass-layout,route,30.5,0.0,5.4,23,0,15745.2,102772
63,qp96-first-pass-signoff,signoff,46.7,0.0,7.2,n/a,0,15745.2,102772
64,qp96-first-pass-idle-power,power,n/a,n/a,n/a,n/a,n/a,15745.2,102772
65,base-egress-hold,bench,n/a,n/a,n/a,n/a,n/a,n/a,n/a
66,base-rebuild-check,route,n/a,n/a,n/a,n/a,n/a,12273,75995
67,qp96-spread-shortage-wait,bench,n/a,n/a,n/a,n/a,n/a,n/a,n/a
68,clean-make-signoff-base-and-eco,signoff,64.5,0.0,7.1,0,0,12273,75995
69,qp96-second-pass-layout,route,29.4,0.0,4.5,25,0,15749.5,103444
70,qp96-second-pass-signoff,signoff,39.6,0.0,4.6,25,0,15749.5,103444
71,qp96-layout-new-machine,route,29.4,0.0,4.5,25,0,15749.5,103444
72,qp96-signoff-record,signoff,39.6,0.0,4.6,25,0,15749.5,103444
73,clean-make-signoff-b80e439-base-and-eco,signoff,64.5,0.0,7.1,0,0,12273,75995
74,clean-make-signoff-b80e439-qp96-layout,route,29.4,0.0,4.5,25,0,15749.5,103444
75,clean-make-signoff-b80e439-qp96-signoff,signoff,39.6,0.0,4.6,25,0,15749.5,103444
76,qp96-route-hold-repair-trial,route,29.4,0.0,13.1,25,0,15781.6,103998
77,qp96-route-hold-ten-ends,route,29.4,0.0,10.0,25,0,15750.1,103454
78,qp96-route-hold-port-margin,route,29.4,0.0,10.1,25,0,15754.8,103535
79,qp96-hold-signoff-record,signoff,39.6,0.0,9.5,25,0,15754.8,103535
80,clean-make-signoff-fd8b56a-base-and-eco,signoff,64.5,0.0,7.1,0,0,12273,75995
81,clean-make-signoff-fd8b56a-qp96-layout,route,29.4,0.0,10.1,25,0,15754.8,103535
82,clean-make-signoff-fd8b56a-qp96-signoff,signoff,39.6,0.0,9.5,25,0,15754.8,103535
83,chain-fix-patched-rtl-function,bench,n/a,n/a,n/a,n/a,n/a,n/a,n/a
84,chain-fix-changed-registers-and-cone,equiv,n/a,n/a,n/a,n/a,n/a,n/a,n/a
85,chain-fix-trial-base,eco,55.8,0.0,4.7,0,0,n/a,76000
86,chain-fix-trial-kit-eco,eco,15.2,0.0,5.8,0,0,n/a,79991
87,clean-make-signoff-01cb4cd-chain-fix-layout,eco,55.8,0.0,4.7,0,0,n/a,76000
88,clean-make-signoff-01cb4cd-signoff-base,signoff,64.5,0.0,7.1,0,0,12274,76000
89,clean-make-signoff-01cb4cd-signoff-kit-eco,signoff,30.2,0.0,8.1,0,0,12887,79991
90,clean-make-signoff-01cb4cd-qp96-layout,route,29.4,0.0,10.1,25,0,15754.8,103535
91,clean-make-signoff-01cb4cd-qp96-signoff,signoff,39.6,0.0,9.5,25,0,15754.8,103535
92,views-check-b0cb489-on-run-87,check,n/a,n/a,n/a,n/a,n/a,n/a,n/a
93,clean-make-signoff-83afbc7-base-layout,route,40.2,0.0,3.3,4,0,12350.8,77882
94,clean-make-signoff-83afbc7-signoff-base,signoff,48.5,0.0,3.4,4,0,12350.8,77882
95,clean-make-signoff-83afbc7-signoff-kit-eco,signoff,28.7,0.0,7.8,n/a,0,12967.5,81620
96,clean-make-signoff-83afbc7-qp96-layout-signoff,signoff,49.6,0.0,7.4,25,0,15897.2,104559
97,record-qp96,signoff,49.6,0.0,7.4,25,0,15897.2,104559
98,base-south-pins-fixed-layout-and-kit-eco,route,86.9,0.0,3.0,2,0,12281.6,76332
99,record-base-and-kit-eco,signoff,90.0,0.0,2.4,2,0,12281.6,76332
100,own-checks-views-base-and-kit-eco,check,n/a,n/a,n/a,n/a,n/a,n/a,n/a
101,bench-stale-idle-close-all-levels,check,n/a,n/a,n/a,n/a,n/a,n/a,n/a
102,clean-make-signoff-b0f8774-base-layout-and-kit-eco,route,86.9,0.0,3.0,2,0,12281.6,76332
103,clean-make-signoff-b0f8774-signoff-base,signoff,90.0,0.0,2.4,2,0,12281.6,76332
104,clean-make-signoff-b0f8774-signoff-kit-eco-and-views,signoff,33.5,0.0,9.9,n/a,0,12914.6,80121
105,clean-make-signoff-b0f8774-qp96-layout-signoff,signoff,49.6,0.0,7.4,25,0,15897.2,104559
