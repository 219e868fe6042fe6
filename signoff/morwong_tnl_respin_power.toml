# Supply feed points where the SoC's met5 straps cross the block's met4
# straps, written by scripts/power_sources.py from the routed DEF

[power]
sources.VPWR = [["met4", 13.980, 40.800], ["met4", 13.980, 81.600], ["met4", 13.980, 122.400], ["met4", 13.980, 163.200], ["met4", 13.980, 204.000], ["met4", 13.980, 244.800], ["met4", 13.980, 285.600], ["met4", 13.980, 326.400], ["met4", 13.980, 367.200], ["met4", 13.980, 408.000], ["met4", 13.980, 448.800], ["met4", 13.980, 489.600], ["met4", 13.980, 530.400], ["met4", 13.980, 571.200], ["met4", 13.980, 612.000], ["met4", 13.980, 652.800], ["met4", 13.980, 693.600], ["met4", 13.980, 734.400], ["met4", 13.980, 775.200], ["met4", 13.980, 816.000], ["met4", 13.980, 856.800], ["met4", 13.980, 897.600], ["met4", 13.980, 938.400], ["met4", 13.980, 979.200], ["met4", 13.980, 1020.000], ["met4", 13.980, 1060.800], ["met4", 13.980, 1101.600], ["met4", 13.980, 1142.400], ["met4", 13.980, 1183.200], ["met4", 13.980, 1224.000], ["met4", 13.980, 1264.800], ["met4", 13.980, 1305.600], ["met4", 13.980, 1346.400], ["met4", 13.980, 1387.200], ["met4", 13.980, 1428.000], ["met4", 13.980, 1468.800], ["met4", 13.980, 1509.600], ["met4", 13.980, 1550.400], ["met4", 28.760, 40.800], ["met4", 28.760, 81.600], ["met4", 28.760, 122.400], ["met4", 28.760, 163.200], ["met4", 28.760, 204.000], ["met4", 28.760, 244.800], ["met4", 28.760, 285.600], ["met4", 28.760, 326.400], ["met4", 28.760, 367.200], ["met4", 28.760, 408.000], ["met4", 28.760, 448.800], ["met4", 28.760, 489.600], ["met4", 28.760, 530.400], ["met4", 28.760, 571.200], ["met4", 28.760, 612.000], ["met4", 28.760, 652.800], ["met4", 28.760, 693.600], ["met4", 28.760, 734.400], ["met4", 28.760, 775.200], ["met4", 28.760, 816.000], ["met4", 28.760, 856.800], ["met4", 28.760, 897.600], ["met4", 28.760, 938.400], ["met4", 28.760, 979.200], ["met4", 28.760, 1020.000], ["met4", 28.760, 1060.800], ["met4", 28.760, 1101.600], ["met4", 28.760, 1142.400], ["met4", 28.760, 1183.200], ["met4", 28.760, 1224.000], ["met4", 28.760, 1264.800], ["met4", 28.760, 1305.600], ["met4", 28.760, 1346.400], ["met4", 28.760, 1387.200], ["met4", 28.760, 1428.000], ["met4", 28.760, 1468.800], ["met4", 28.760, 1509.600], ["met4", 28.760, 1550.400], ["met4", 717.660, 40.800], ["met4", 717.660, 81.600], ["met4", 717.660, 122.400], ["met4", 717.660, 163.200], ["met4", 717.660, 204.000], ["met4", 717.660, 244.800], ["met4", 717.660, 285.600], ["met4", 717.660, 326.400], ["met4", 717.660, 367.200], ["met4", 717.660, 408.000], ["met4", 717.660, 448.800], ["met4", 717.660, 489.600], ["met4", 717.660, 530.400], ["met4", 717.660, 571.200], ["met4", 717.660, 612.000], ["met4", 717.660, 652.800], ["met4", 717.660, 693.600], ["met4", 717.660, 734.400], ["met4", 717.660, 775.200], ["met4", 717.660, 816.000], ["met4", 717.660, 856.800], ["met4", 717.660, 897.600], ["met4", 717.660, 938.400], ["met4", 717.660, 979.200], ["met4", 717.660, 1020.000], ["met4", 717.660, 1060.800], ["met4", 717.660, 1101.600], ["met4", 717.660, 1142.400], ["met4", 717.660, 1183.200], ["met4", 717.660, 1224.000], ["met4", 717.660, 1264.800], ["met4", 717.660, 1305.600], ["met4", 717.660, 1346.400], ["met4", 717.660, 1387.200], ["met4", 717.660, 1428.000], ["met4", 717.660, 1468.800], ["met4", 717.660, 1509.600], ["met4", 717.660, 1550.400], ["met4", 740.380, 40.800], ["met4", 740.380, 81.600], ["met4", 740.380, 122.400], ["met4", 740.380, 163.200], ["met4", 740.380, 204.000], ["met4", 740.380, 244.800], ["met4", 740.380, 285.600], ["met4", 740.380, 326.400], ["met4", 740.380, 367.200], ["met4", 740.380, 408.000], ["met4", 740.380, 448.800], ["met4", 740.380, 489.600], ["met4", 740.380, 530.400], ["met4", 740.380, 571.200], ["met4", 740.380, 612.000], ["met4", 740.380, 652.800], ["met4", 740.380, 693.600], ["met4", 740.380, 734.400], ["met4", 740.380, 775.200], ["met4", 740.380, 816.000], ["met4", 740.380, 856.800], ["met4", 740.380, 897.600], ["met4", 740.380, 938.400], ["met4", 740.380, 979.200], ["met4", 740.380, 1020.000], ["met4", 740.380, 1060.800], ["met4", 740.380, 1101.600], ["met4", 740.380, 1142.400], ["met4", 740.380, 1183.200], ["met4", 740.380, 1224.000], ["met4", 740.380, 1264.800], ["met4", 740.380, 1305.600], ["met4", 740.380, 1346.400], ["met4", 740.380, 1387.200], ["met4", 740.380, 1428.000], ["met4", 740.380, 1468.800], ["met4", 740.380, 1509.600], ["met4", 740.380, 1550.400], ["met4", 781.600, 40.800], ["met4", 781.600, 81.600], ["met4", 781.600, 122.400], ["met4", 781.600, 163.200], ["met4", 781.600, 204.000], ["met4", 781.600, 244.800], ["met4", 781.600, 285.600], ["met4", 781.600, 326.400], ["met4", 781.600, 367.200], ["met4", 781.600, 408.000], ["met4", 781.600, 448.800], ["met4", 781.600, 489.600], ["met4", 781.600, 530.400], ["met4", 781.600, 571.200], ["met4", 781.600, 612.000], ["met4", 781.600, 652.800], ["met4", 781.600, 693.600], ["met4", 781.600, 734.400], ["met4", 781.600, 775.200], ["met4", 781.600, 816.000], ["met4", 781.600, 856.800], ["met4", 781.600, 897.600], ["met4", 781.600, 938.400], ["met4", 781.600, 979.200], ["met4", 781.600, 1020.000], ["met4", 781.600, 1060.800], ["met4", 781.600, 1101.600], ["met4", 781.600, 1142.400], ["met4", 781.600, 1183.200], ["met4", 781.600, 1224.000], ["met4", 781.600, 1264.800], ["met4", 781.600, 1305.600], ["met4", 781.600, 1346.400], ["met4", 781.600, 1387.200], ["met4", 781.600, 1428.000], ["met4", 781.600, 1468.800], ["met4", 781.600, 1509.600], ["met4", 781.600, 1550.400], ["met4", 804.320, 40.800], ["met4", 804.320, 81.600], ["met4", 804.320, 122.400], ["met4", 804.320, 163.200], ["met4", 804.320, 204.000], ["met4", 804.320, 244.800], ["met4", 804.320, 285.600], ["met4", 804.320, 326.400], ["met4", 804.320, 367.200], ["met4", 804.320, 408.000], ["met4", 804.320, 448.800], ["met4", 804.320, 489.600], ["met4", 804.320, 530.400], ["met4", 804.320, 571.200], ["met4", 804.320, 612.000], ["met4", 804.320, 652.800], ["met4", 804.320, 693.600], ["met4", 804.320, 734.400], ["met4", 804.320, 775.200], ["met4", 804.320, 816.000], ["met4", 804.320, 856.800], ["met4", 804.320, 897.600], ["met4", 804.320, 938.400], ["met4", 804.320, 979.200], ["met4", 804.320, 1020.000], ["met4", 804.320, 1060.800], ["met4", 804.320, 1101.600], ["met4", 804.320, 1142.400], ["met4", 804.320, 1183.200], ["met4", 804.320, 1224.000], ["met4", 804.320, 1264.800], ["met4", 804.320, 1305.600], ["met4", 804.320, 1346.400], ["met4", 804.320, 1387.200], ["met4", 804.320, 1428.000], ["met4", 804.320, 1468.800], ["met4", 804.320, 1509.600], ["met4", 804.320, 1550.400], ["met4", 833.160, 40.800], ["met4", 833.160, 81.600], ["met4", 833.160, 122.400], ["met4", 833.160, 163.200], ["met4", 833.160, 204.000], ["met4", 833.160, 244.800], ["met4", 833.160, 285.600], ["met4", 833.160, 326.400], ["met4", 833.160, 367.200], ["met4", 833.160, 408.000], ["met4", 833.160, 448.800], ["met4", 833.160, 489.600], ["met4", 833.160, 530.400], ["met4", 833.160, 571.200], ["met4", 833.160, 1020.000], ["met4", 833.160, 1060.800], ["met4", 833.160, 1101.600], ["met4", 833.160, 1550.400], ["met4", 886.650, 40.800], ["met4", 886.650, 81.600], ["met4", 886.650, 122.400], ["met4", 886.650, 163.200], ["met4", 886.650, 204.000], ["met4", 886.650, 244.800], ["met4", 886.650, 285.600], ["met4", 886.650, 326.400], ["met4", 886.650, 367.200], ["met4", 886.650, 408.000], ["met4", 886.650, 448.800], ["met4", 886.650, 489.600], ["met4", 886.650, 530.400], ["met4", 886.650, 571.200], ["met4", 886.650, 1020.000], ["met4", 886.650, 1060.800], ["met4", 886.650, 1101.600], ["met4", 886.650, 1550.400], ["met4", 940.140, 40.800], ["met4", 940.140, 81.600], ["met4", 940.140, 122.400], ["met4", 940.140, 163.200], ["met4", 940.140, 204.000], ["met4", 940.140, 244.800], ["met4", 940.140, 285.600], ["met4", 940.140, 326.400], ["met4", 940.140, 367.200], ["met4", 940.140, 408.000], ["met4", 940.140, 448.800], ["met4", 940.140, 489.600], ["met4", 940.140, 530.400], ["met4", 940.140, 571.200], ["met4", 940.140, 1020.000], ["met4", 940.140, 1060.800], ["met4", 940.140, 1101.600], ["met4", 940.140, 1550.400], ["met4", 993.620, 40.800], ["met4", 993.620, 81.600], ["met4", 993.620, 122.400], ["met4", 993.620, 163.200], ["met4", 993.620, 204.000], ["met4", 993.620, 244.800], ["met4", 993.620, 285.600], ["met4", 993.620, 326.400], ["met4", 993.620, 367.200], ["met4", 993.620, 408.000], ["met4", 993.620, 448.800], ["met4", 993.620, 489.600], ["met4", 993.620, 530.400], ["met4", 993.620, 571.200], ["met4", 993.620, 1020.000], ["met4", 993.620, 1060.800], ["met4", 993.620, 1101.600], ["met4", 993.620, 1550.400], ["met4", 1047.110, 40.800], ["met4", 1047.110, 81.600], ["met4", 1047.110, 122.400], ["met4", 1047.110, 163.200], ["met4", 1047.110, 204.000], ["met4", 1047.110, 244.800], ["met4", 1047.110, 285.600], ["met4", 1047.110, 326.400], ["met4", 1047.110, 367.200], ["met4", 1047.110, 408.000], ["met4", 1047.110, 448.800], ["met4", 1047.110, 489.600], ["met4", 1047.110, 530.400], ["met4", 1047.110, 571.200], ["met4", 1047.110, 1020.000], ["met4", 1047.110, 1060.800], ["met4", 1047.110, 1101.600], ["met4", 1047.110, 1550.400], ["met4", 1100.600, 40.800], ["met4", 1100.600, 81.600], ["met4", 1100.600, 122.400], ["met4", 1100.600, 163.200], ["met4", 1100.600, 204.000], ["met4", 1100.600, 244.800], ["met4", 1100.600, 285.600], ["met4", 1100.600, 326.400], ["met4", 1100.600, 367.200], ["met4", 1100.600, 408.000], ["met4", 1100.600, 448.800], ["met4", 1100.600, 489.600], ["met4", 1100.600, 530.400], ["met4", 1100.600, 571.200], ["met4", 1100.600, 1020.000], ["met4", 1100.600, 1060.800], ["met4", 1100.600, 1101.600], ["met4", 1100.600, 1550.400], ["met4", 1154.080, 40.800], ["met4", 1154.080, 81.600], ["met4", 1154.080, 122.400], ["met4", 1154.080, 163.200], ["met4", 1154.080, 204.000], ["met4", 1154.080, 244.800], ["met4", 1154.080, 285.600], ["met4", 1154.080, 326.400], ["met4", 1154.080, 367.200], ["met4", 1154.080, 408.000], ["met4", 1154.080, 448.800], ["met4", 1154.080, 489.600], ["met4", 1154.080, 530.400], ["met4", 1154.080, 571.200], ["met4", 1154.080, 1020.000], ["met4", 1154.080, 1060.800], ["met4", 1154.080, 1101.600], ["met4", 1154.080, 1550.400], ["met4", 1207.570, 40.800], ["met4", 1207.570, 81.600], ["met4", 1207.570, 122.400], ["met4", 1207.570, 163.200], ["met4", 1207.570, 204.000], ["met4", 1207.570, 244.800], ["met4", 1207.570, 285.600], ["met4", 1207.570, 326.400], ["met4", 1207.570, 367.200], ["met4", 1207.570, 408.000], ["met4", 1207.570, 448.800], ["met4", 1207.570, 489.600], ["met4", 1207.570, 530.400], ["met4", 1207.570, 571.200], ["met4", 1207.570, 1020.000], ["met4", 1207.570, 1060.800], ["met4", 1207.570, 1101.600], ["met4", 1207.570, 1550.400], ["met4", 1261.060, 40.800], ["met4", 1261.060, 81.600], ["met4", 1261.060, 122.400], ["met4", 1261.060, 163.200], ["met4", 1261.060, 204.000], ["met4", 1261.060, 244.800], ["met4", 1261.060, 285.600], ["met4", 1261.060, 326.400], ["met4", 1261.060, 367.200], ["met4", 1261.060, 408.000], ["met4", 1261.060, 448.800], ["met4", 1261.060, 489.600], ["met4", 1261.060, 530.400], ["met4", 1261.060, 571.200], ["met4", 1261.060, 1020.000], ["met4", 1261.060, 1060.800], ["met4", 1261.060, 1101.600], ["met4", 1261.060, 1550.400], ["met4", 1289.900, 40.800], ["met4", 1289.900, 81.600], ["met4", 1289.900, 122.400], ["met4", 1289.900, 163.200], ["met4", 1289.900, 204.000], ["met4", 1289.900, 244.800], ["met4", 1289.900, 285.600], ["met4", 1289.900, 326.400], ["met4", 1289.900, 367.200], ["met4", 1289.900, 408.000], ["met4", 1289.900, 448.800], ["met4", 1289.900, 489.600], ["met4", 1289.900, 530.400], ["met4", 1289.900, 571.200], ["met4", 1289.900, 612.000], ["met4", 1289.900, 652.800], ["met4", 1289.900, 693.600], ["met4", 1289.900, 734.400], ["met4", 1289.900, 775.200], ["met4", 1289.900, 816.000], ["met4", 1289.900, 856.800], ["met4", 1289.900, 897.600], ["met4", 1289.900, 938.400], ["met4", 1289.900, 979.200], ["met4", 1289.900, 1020.000], ["met4", 1289.900, 1060.800], ["met4", 1289.900, 1101.600], ["met4", 1289.900, 1142.400], ["met4", 1289.900, 1183.200], ["met4", 1289.900, 1224.000], ["met4", 1289.900, 1264.800], ["met4", 1289.900, 1305.600], ["met4", 1289.900, 1346.400], ["met4", 1289.900, 1387.200], ["met4", 1289.900, 1428.000], ["met4", 1289.900, 1468.800], ["met4", 1289.900, 1509.600], ["met4", 1289.900, 1550.400], ["met4", 1307.440, 40.800], ["met4", 1307.440, 81.600], ["met4", 1307.440, 122.400], ["met4", 1307.440, 163.200], ["met4", 1307.440, 204.000], ["met4", 1307.440, 244.800], ["met4", 1307.440, 285.600], ["met4", 1307.440, 326.400], ["met4", 1307.440, 367.200], ["met4", 1307.440, 408.000], ["met4", 1307.440, 448.800], ["met4", 1307.440, 489.600], ["met4", 1307.440, 530.400], ["met4", 1307.440, 571.200], ["met4", 1307.440, 612.000], ["met4", 1307.440, 652.800], ["met4", 1307.440, 693.600], ["met4", 1307.440, 734.400], ["met4", 1307.440, 775.200], ["met4", 1307.440, 816.000], ["met4", 1307.440, 856.800], ["met4", 1307.440, 897.600], ["met4", 1307.440, 938.400], ["met4", 1307.440, 979.200], ["met4", 1307.440, 1020.000], ["met4", 1307.440, 1060.800], ["met4", 1307.440, 1101.600], ["met4", 1307.440, 1142.400], ["met4", 1307.440, 1183.200], ["met4", 1307.440, 1224.000], ["met4", 1307.440, 1264.800], ["met4", 1307.440, 1305.600], ["met4", 1307.440, 1346.400], ["met4", 1307.440, 1387.200], ["met4", 1307.440, 1428.000], ["met4", 1307.440, 1468.800], ["met4", 1307.440, 1509.600], ["met4", 1307.440, 1550.400], ["met4", 1338.320, 40.800], ["met4", 1338.320, 81.600], ["met4", 1338.320, 122.400], ["met4", 1338.320, 163.200], ["met4", 1338.320, 204.000], ["met4", 1338.320, 244.800], ["met4", 1338.320, 285.600], ["met4", 1338.320, 326.400], ["met4", 1338.320, 367.200], ["met4", 1338.320, 408.000], ["met4", 1338.320, 448.800], ["met4", 1338.320, 489.600], ["met4", 1338.320, 530.400], ["met4", 1338.320, 571.200], ["met4", 1338.320, 612.000], ["met4", 1338.320, 652.800], ["met4", 1338.320, 693.600], ["met4", 1338.320, 734.400], ["met4", 1338.320, 775.200], ["met4", 1338.320, 816.000], ["met4", 1338.320, 856.800], ["met4", 1338.320, 897.600], ["met4", 1338.320, 938.400], ["met4", 1338.320, 979.200], ["met4", 1338.320, 1020.000], ["met4", 1338.320, 1060.800], ["met4", 1338.320, 1101.600], ["met4", 1338.320, 1142.400], ["met4", 1338.320, 1183.200], ["met4", 1338.320, 1224.000], ["met4", 1338.320, 1264.800], ["met4", 1338.320, 1305.600], ["met4", 1338.320, 1346.400], ["met4", 1338.320, 1387.200], ["met4", 1338.320, 1428.000], ["met4", 1338.320, 1468.800], ["met4", 1338.320, 1509.600], ["met4", 1338.320, 1550.400], ["met4", 1355.860, 40.800], ["met4", 1355.860, 81.600], ["met4", 1355.860, 122.400], ["met4", 1355.860, 163.200], ["met4", 1355.860, 204.000], ["met4", 1355.860, 244.800], ["met4", 1355.860, 285.600], ["met4", 1355.860, 326.400], ["met4", 1355.860, 367.200], ["met4", 1355.860, 408.000], ["met4", 1355.860, 448.800], ["met4", 1355.860, 489.600], ["met4", 1355.860, 530.400], ["met4", 1355.860, 571.200], ["met4", 1355.860, 612.000], ["met4", 1355.860, 652.800], ["met4", 1355.860, 693.600], ["met4", 1355.860, 734.400], ["met4", 1355.860, 775.200], ["met4", 1355.860, 816.000], ["met4", 1355.860, 856.800], ["met4", 1355.860, 897.600], ["met4", 1355.860, 938.400], ["met4", 1355.860, 979.200], ["met4", 1355.860, 1020.000], ["met4", 1355.860, 1060.800], ["met4", 1355.860, 1101.600], ["met4", 1355.860, 1142.400], ["met4", 1355.860, 1183.200], ["met4", 1355.860, 1224.000], ["met4", 1355.860, 1264.800], ["met4", 1355.860, 1305.600], ["met4", 1355.860, 1346.400], ["met4", 1355.860, 1387.200], ["met4", 1355.860, 1428.000], ["met4", 1355.860, 1468.800], ["met4", 1355.860, 1509.600], ["met4", 1355.860, 1550.400], ["met4", 1365.750, 40.800], ["met4", 1365.750, 489.600], ["met4", 1365.750, 530.400], ["met4", 1365.750, 571.200], ["met4", 1365.750, 612.000], ["met4", 1365.750, 652.800], ["met4", 1365.750, 693.600], ["met4", 1365.750, 734.400], ["met4", 1365.750, 775.200], ["met4", 1365.750, 816.000], ["met4", 1365.750, 856.800], ["met4", 1365.750, 897.600], ["met4", 1365.750, 938.400], ["met4", 1365.750, 979.200], ["met4", 1365.750, 1020.000], ["met4", 1365.750, 1060.800], ["met4", 1365.750, 1101.600], ["met4", 1365.750, 1142.400], ["met4", 1365.750, 1183.200], ["met4", 1365.750, 1224.000], ["met4", 1365.750, 1264.800], ["met4", 1365.750, 1305.600], ["met4", 1365.750, 1346.400], ["met4", 1365.750, 1387.200], ["met4", 1365.750, 1428.000], ["met4", 1365.750, 1468.800], ["met4", 1365.750, 1509.600], ["met4", 1365.750, 1550.400], ["met4", 1375.640, 40.800], ["met4", 1375.640, 489.600], ["met4", 1375.640, 530.400], ["met4", 1375.640, 571.200], ["met4", 1375.640, 612.000], ["met4", 1375.640, 652.800], ["met4", 1375.640, 693.600], ["met4", 1375.640, 734.400], ["met4", 1375.640, 775.200], ["met4", 1375.640, 816.000], ["met4", 1375.640, 856.800], ["met4", 1375.640, 897.600], ["met4", 1375.640, 938.400], ["met4", 1375.640, 979.200], ["met4", 1375.640, 1020.000], ["met4", 1375.640, 1060.800], ["met4", 1375.640, 1101.600], ["met4", 1375.640, 1142.400], ["met4", 1375.640, 1183.200], ["met4", 1375.640, 1224.000], ["met4", 1375.640, 1264.800], ["met4", 1375.640, 1305.600], ["met4", 1375.640, 1346.400], ["met4", 1375.640, 1387.200], ["met4", 1375.640, 1428.000], ["met4", 1375.640, 1468.800], ["met4", 1375.640, 1509.600], ["met4", 1375.640, 1550.400], ["met4", 2044.760, 40.800], ["met4", 2044.760, 81.600], ["met4", 2044.760, 122.400], ["met4", 2044.760, 163.200], ["met4", 2044.760, 204.000], ["met4", 2044.760, 244.800], ["met4", 2044.760, 285.600], ["met4", 2044.760, 326.400], ["met4", 2044.760, 367.200], ["met4", 2044.760, 408.000], ["met4", 2044.760, 448.800], ["met4", 2044.760, 489.600], ["met4", 2044.760, 530.400], ["met4", 2044.760, 571.200], ["met4", 2044.760, 1020.000], ["met4", 2044.760, 1060.800], ["met4", 2044.760, 1550.400], ["met4", 2054.650, 40.800], ["met4", 2054.650, 81.600], ["met4", 2054.650, 122.400], ["met4", 2054.650, 163.200], ["met4", 2054.650, 204.000], ["met4", 2054.650, 244.800], ["met4", 2054.650, 285.600], ["met4", 2054.650, 326.400], ["met4", 2054.650, 367.200], ["met4", 2054.650, 408.000], ["met4", 2054.650, 448.800], ["met4", 2054.650, 489.600], ["met4", 2054.650, 530.400], ["met4", 2054.650, 571.200], ["met4", 2054.650, 1020.000], ["met4", 2054.650, 1060.800], ["met4", 2054.650, 1550.400], ["met4", 2064.540, 40.800], ["met4", 2064.540, 81.600], ["met4", 2064.540, 122.400], ["met4", 2064.540, 163.200], ["met4", 2064.540, 204.000], ["met4", 2064.540, 244.800], ["met4", 2064.540, 285.600], ["met4", 2064.540, 326.400], ["met4", 2064.540, 367.200], ["met4", 2064.540, 408.000], ["met4", 2064.540, 448.800], ["met4", 2064.540, 489.600], ["met4", 2064.540, 530.400], ["met4", 2064.540, 571.200], ["met4", 2064.540, 612.000], ["met4", 2064.540, 652.800], ["met4", 2064.540, 693.600], ["met4", 2064.540, 734.400], ["met4", 2064.540, 775.200], ["met4", 2064.540, 816.000], ["met4", 2064.540, 856.800], ["met4", 2064.540, 897.600], ["met4", 2064.540, 938.400], ["met4", 2064.540, 979.200], ["met4", 2064.540, 1020.000], ["met4", 2064.540, 1060.800], ["met4", 2064.540, 1101.600], ["met4", 2064.540, 1142.400], ["met4", 2064.540, 1183.200], ["met4", 2064.540, 1224.000], ["met4", 2064.540, 1264.800], ["met4", 2064.540, 1305.600], ["met4", 2064.540, 1346.400], ["met4", 2064.540, 1387.200], ["met4", 2064.540, 1428.000], ["met4", 2064.540, 1468.800], ["met4", 2064.540, 1509.600], ["met4", 2064.540, 1550.400], ["met4", 2079.320, 40.800], ["met4", 2079.320, 81.600], ["met4", 2079.320, 122.400], ["met4", 2079.320, 163.200], ["met4", 2079.320, 204.000], ["met4", 2079.320, 244.800], ["met4", 2079.320, 285.600], ["met4", 2079.320, 326.400], ["met4", 2079.320, 367.200], ["met4", 2079.320, 408.000], ["met4", 2079.320, 448.800], ["met4", 2079.320, 489.600], ["met4", 2079.320, 530.400], ["met4", 2079.320, 571.200], ["met4", 2079.320, 612.000], ["met4", 2079.320, 652.800], ["met4", 2079.320, 693.600], ["met4", 2079.320, 734.400], ["met4", 2079.320, 775.200], ["met4", 2079.320, 816.000], ["met4", 2079.320, 856.800], ["met4", 2079.320, 897.600], ["met4", 2079.320, 938.400], ["met4", 2079.320, 979.200], ["met4", 2079.320, 1020.000], ["met4", 2079.320, 1060.800], ["met4", 2079.320, 1101.600], ["met4", 2079.320, 1142.400], ["met4", 2079.320, 1183.200], ["met4", 2079.320, 1224.000], ["met4", 2079.320, 1264.800], ["met4", 2079.320, 1305.600], ["met4", 2079.320, 1346.400], ["met4", 2079.320, 1387.200], ["met4", 2079.320, 1428.000], ["met4", 2079.320, 1468.800], ["met4", 2079.320, 1509.600], ["met4", 2079.320, 1550.400]]
sources.VGND = [["met4", 11.380, 20.400], ["met4", 11.380, 61.200], ["met4", 11.380, 102.000], ["met4", 11.380, 142.800], ["met4", 11.380, 183.600], ["met4", 11.380, 224.400], ["met4", 11.380, 265.200], ["met4", 11.380, 306.000], ["met4", 11.380, 346.800], ["met4", 11.380, 387.600], ["met4", 11.380, 428.400], ["met4", 11.380, 469.200], ["met4", 11.380, 510.000], ["met4", 11.380, 550.800], ["met4", 11.380, 591.600], ["met4", 11.380, 632.400], ["met4", 11.380, 673.200], ["met4", 11.380, 714.000], ["met4", 11.380, 754.800], ["met4", 11.380, 795.600], ["met4", 11.380, 836.400], ["met4", 11.380, 877.200], ["met4", 11.380, 918.000], ["met4", 11.380, 958.800], ["met4", 11.380, 999.600], ["met4", 11.380, 1040.400], ["met4", 11.380, 1081.200], ["met4", 11.380, 1122.000], ["met4", 11.380, 1162.800], ["met4", 11.380, 1203.600], ["met4", 11.380, 1244.400], ["met4", 11.380, 1285.200], ["met4", 11.380, 1326.000], ["met4", 11.380, 1366.800], ["met4", 11.380, 1407.600], ["met4", 11.380, 1448.400], ["met4", 11.380, 1489.200], ["met4", 11.380, 1530.000], ["met4", 26.160, 20.400], ["met4", 26.160, 61.200], ["met4", 26.160, 102.000], ["met4", 26.160, 142.800], ["met4", 26.160, 183.600], ["met4", 26.160, 224.400], ["met4", 26.160, 265.200], ["met4", 26.160, 306.000], ["met4", 26.160, 346.800], ["met4", 26.160, 387.600], ["met4", 26.160, 428.400], ["met4", 26.160, 469.200], ["met4", 26.160, 510.000], ["met4", 26.160, 550.800], ["met4", 26.160, 591.600], ["met4", 26.160, 632.400], ["met4", 26.160, 673.200], ["met4", 26.160, 714.000], ["met4", 26.160, 754.800], ["met4", 26.160, 795.600], ["met4", 26.160, 836.400], ["met4", 26.160, 877.200], ["met4", 26.160, 918.000], ["met4", 26.160, 958.800], ["met4", 26.160, 999.600], ["met4", 26.160, 1040.400], ["met4", 26.160, 1081.200], ["met4", 26.160, 1122.000], ["met4", 26.160, 1162.800], ["met4", 26.160, 1203.600], ["met4", 26.160, 1244.400], ["met4", 26.160, 1285.200], ["met4", 26.160, 1326.000], ["met4", 26.160, 1366.800], ["met4", 26.160, 1407.600], ["met4", 26.160, 1448.400], ["met4", 26.160, 1489.200], ["met4", 26.160, 1530.000], ["met4", 715.060, 20.400], ["met4", 715.060, 61.200], ["met4", 715.060, 102.000], ["met4", 715.060, 142.800], ["met4", 715.060, 183.600], ["met4", 715.060, 224.400], ["met4", 715.060, 265.200], ["met4", 715.060, 306.000], ["met4", 715.060, 346.800], ["met4", 715.060, 387.600], ["met4", 715.060, 428.400], ["met4", 715.060, 469.200], ["met4", 715.060, 510.000], ["met4", 715.060, 550.800], ["met4", 715.060, 591.600], ["met4", 715.060, 632.400], ["met4", 715.060, 673.200], ["met4", 715.060, 714.000], ["met4", 715.060, 754.800], ["met4", 715.060, 795.600], ["met4", 715.060, 836.400], ["met4", 715.060, 877.200], ["met4", 715.060, 918.000], ["met4", 715.060, 958.800], ["met4", 715.060, 999.600], ["met4", 715.060, 1040.400], ["met4", 715.060, 1081.200], ["met4", 715.060, 1122.000], ["met4", 715.060, 1162.800], ["met4", 715.060, 1203.600], ["met4", 715.060, 1244.400], ["met4", 715.060, 1285.200], ["met4", 715.060, 1326.000], ["met4", 715.060, 1366.800], ["met4", 715.060, 1407.600], ["met4", 715.060, 1448.400], ["met4", 715.060, 1489.200], ["met4", 715.060, 1530.000], ["met4", 737.780, 20.400], ["met4", 737.780, 61.200], ["met4", 737.780, 102.000], ["met4", 737.780, 142.800], ["met4", 737.780, 183.600], ["met4", 737.780, 224.400], ["met4", 737.780, 265.200], ["met4", 737.780, 306.000], ["met4", 737.780, 346.800], ["met4", 737.780, 387.600], ["met4", 737.780, 428.400], ["met4", 737.780, 469.200], ["met4", 737.780, 510.000], ["met4", 737.780, 550.800], ["met4", 737.780, 591.600], ["met4", 737.780, 632.400], ["met4", 737.780, 673.200], ["met4", 737.780, 714.000], ["met4", 737.780, 754.800], ["met4", 737.780, 795.600], ["met4", 737.780, 836.400], ["met4", 737.780, 877.200], ["met4", 737.780, 918.000], ["met4", 737.780, 958.800], ["met4", 737.780, 999.600], ["met4", 737.780, 1040.400], ["met4", 737.780, 1081.200], ["met4", 737.780, 1122.000], ["met4", 737.780, 1162.800], ["met4", 737.780, 1203.600], ["met4", 737.780, 1244.400], ["met4", 737.780, 1285.200], ["met4", 737.780, 1326.000], ["met4", 737.780, 1366.800], ["met4", 737.780, 1407.600], ["met4", 737.780, 1448.400], ["met4", 737.780, 1489.200], ["met4", 737.780, 1530.000], ["met4", 779.000, 20.400], ["met4", 779.000, 61.200], ["met4", 779.000, 102.000], ["met4", 779.000, 142.800], ["met4", 779.000, 183.600], ["met4", 779.000, 224.400], ["met4", 779.000, 265.200], ["met4", 779.000, 306.000], ["met4", 779.000, 346.800], ["met4", 779.000, 387.600], ["met4", 779.000, 428.400], ["met4", 779.000, 469.200], ["met4", 779.000, 510.000], ["met4", 779.000, 550.800], ["met4", 779.000, 591.600], ["met4", 779.000, 632.400], ["met4", 779.000, 673.200], ["met4", 779.000, 714.000], ["met4", 779.000, 754.800], ["met4", 779.000, 795.600], ["met4", 779.000, 836.400], ["met4", 779.000, 877.200], ["met4", 779.000, 918.000], ["met4", 779.000, 958.800], ["met4", 779.000, 999.600], ["met4", 779.000, 1040.400], ["met4", 779.000, 1081.200], ["met4", 779.000, 1122.000], ["met4", 779.000, 1162.800], ["met4", 779.000, 1203.600], ["met4", 779.000, 1244.400], ["met4", 779.000, 1285.200], ["met4", 779.000, 1326.000], ["met4", 779.000, 1366.800], ["met4", 779.000, 1407.600], ["met4", 779.000, 1448.400], ["met4", 779.000, 1489.200], ["met4", 779.000, 1530.000], ["met4", 801.720, 20.400], ["met4", 801.720, 61.200], ["met4", 801.720, 102.000], ["met4", 801.720, 142.800], ["met4", 801.720, 183.600], ["met4", 801.720, 224.400], ["met4", 801.720, 265.200], ["met4", 801.720, 306.000], ["met4", 801.720, 346.800], ["met4", 801.720, 387.600], ["met4", 801.720, 428.400], ["met4", 801.720, 469.200], ["met4", 801.720, 510.000], ["met4", 801.720, 550.800], ["met4", 801.720, 591.600], ["met4", 801.720, 632.400], ["met4", 801.720, 673.200], ["met4", 801.720, 714.000], ["met4", 801.720, 754.800], ["met4", 801.720, 795.600], ["met4", 801.720, 836.400], ["met4", 801.720, 877.200], ["met4", 801.720, 918.000], ["met4", 801.720, 958.800], ["met4", 801.720, 999.600], ["met4", 801.720, 1040.400], ["met4", 801.720, 1081.200], ["met4", 801.720, 1122.000], ["met4", 801.720, 1162.800], ["met4", 801.720, 1203.600], ["met4", 801.720, 1244.400], ["met4", 801.720, 1285.200], ["met4", 801.720, 1326.000], ["met4", 801.720, 1366.800], ["met4", 801.720, 1407.600], ["met4", 801.720, 1448.400], ["met4", 801.720, 1489.200], ["met4", 801.720, 1530.000], ["met4", 830.560, 20.400], ["met4", 830.560, 61.200], ["met4", 830.560, 102.000], ["met4", 830.560, 142.800], ["met4", 830.560, 183.600], ["met4", 830.560, 224.400], ["met4", 830.560, 265.200], ["met4", 830.560, 306.000], ["met4", 830.560, 346.800], ["met4", 830.560, 387.600], ["met4", 830.560, 428.400], ["met4", 830.560, 469.200], ["met4", 830.560, 510.000], ["met4", 830.560, 550.800], ["met4", 830.560, 591.600], ["met4", 830.560, 999.600], ["met4", 830.560, 1040.400], ["met4", 830.560, 1081.200], ["met4", 830.560, 1530.000], ["met4", 884.050, 20.400], ["met4", 884.050, 61.200], ["met4", 884.050, 102.000], ["met4", 884.050, 142.800], ["met4", 884.050, 183.600], ["met4", 884.050, 224.400], ["met4", 884.050, 265.200], ["met4", 884.050, 306.000], ["met4", 884.050, 346.800], ["met4", 884.050, 387.600], ["met4", 884.050, 428.400], ["met4", 884.050, 469.200], ["met4", 884.050, 510.000], ["met4", 884.050, 550.800], ["met4", 884.050, 591.600], ["met4", 884.050, 999.600], ["met4", 884.050, 1040.400], ["met4", 884.050, 1081.200], ["met4", 884.050, 1530.000], ["met4", 937.540, 20.400], ["met4", 937.540, 61.200], ["met4", 937.540, 102.000], ["met4", 937.540, 142.800], ["met4", 937.540, 183.600], ["met4", 937.540, 224.400], ["met4", 937.540, 265.200], ["met4", 937.540, 306.000], ["met4", 937.540, 346.800], ["met4", 937.540, 387.600], ["met4", 937.540, 428.400], ["met4", 937.540, 469.200], ["met4", 937.540, 510.000], ["met4", 937.540, 550.800], ["met4", 937.540, 591.600], ["met4", 937.540, 999.600], ["met4", 937.540, 1040.400], ["met4", 937.540, 1081.200], ["met4", 937.540, 1530.000], ["met4", 991.020, 20.400], ["met4", 991.020, 61.200], ["met4", 991.020, 102.000], ["met4", 991.020, 142.800], ["met4", 991.020, 183.600], ["met4", 991.020, 224.400], ["met4", 991.020, 265.200], ["met4", 991.020, 306.000], ["met4", 991.020, 346.800], ["met4", 991.020, 387.600], ["met4", 991.020, 428.400], ["met4", 991.020, 469.200], ["met4", 991.020, 510.000], ["met4", 991.020, 550.800], ["met4", 991.020, 591.600], ["met4", 991.020, 999.600], ["met4", 991.020, 1040.400], ["met4", 991.020, 1081.200], ["met4", 991.020, 1530.000], ["met4", 1044.510, 20.400], ["met4", 1044.510, 61.200], ["met4", 1044.510, 102.000], ["met4", 1044.510, 142.800], ["met4", 1044.510, 183.600], ["met4", 1044.510, 224.400], ["met4", 1044.510, 265.200], ["met4", 1044.510, 306.000], ["met4", 1044.510, 346.800], ["met4", 1044.510, 387.600], ["met4", 1044.510, 428.400], ["met4", 1044.510, 469.200], ["met4", 1044.510, 510.000], ["met4", 1044.510, 550.800], ["met4", 1044.510, 591.600], ["met4", 1044.510, 999.600], ["met4", 1044.510, 1040.400], ["met4", 1044.510, 1081.200], ["met4", 1044.510, 1530.000], ["met4", 1098.000, 20.400], ["met4", 1098.000, 61.200], ["met4", 1098.000, 102.000], ["met4", 1098.000, 142.800], ["met4", 1098.000, 183.600], ["met4", 1098.000, 224.400], ["met4", 1098.000, 265.200], ["met4", 1098.000, 306.000], ["met4", 1098.000, 346.800], ["met4", 1098.000, 387.600], ["met4", 1098.000, 428.400], ["met4", 1098.000, 469.200], ["met4", 1098.000, 510.000], ["met4", 1098.000, 550.800], ["met4", 1098.000, 591.600], ["met4", 1098.000, 999.600], ["met4", 1098.000, 1040.400], ["met4", 1098.000, 1081.200], ["met4", 1098.000, 1530.000], ["met4", 1151.480, 20.400], ["met4", 1151.480, 61.200], ["met4", 1151.480, 102.000], ["met4", 1151.480, 142.800], ["met4", 1151.480, 183.600], ["met4", 1151.480, 224.400], ["met4", 1151.480, 265.200], ["met4", 1151.480, 306.000], ["met4", 1151.480, 346.800], ["met4", 1151.480, 387.600], ["met4", 1151.480, 428.400], ["met4", 1151.480, 469.200], ["met4", 1151.480, 510.000], ["met4", 1151.480, 550.800], ["met4", 1151.480, 591.600], ["met4", 1151.480, 999.600], ["met4", 1151.480, 1040.400], ["met4", 1151.480, 1081.200], ["met4", 1151.480, 1530.000], ["met4", 1204.970, 20.400], ["met4", 1204.970, 61.200], ["met4", 1204.970, 102.000], ["met4", 1204.970, 142.800], ["met4", 1204.970, 183.600], ["met4", 1204.970, 224.400], ["met4", 1204.970, 265.200], ["met4", 1204.970, 306.000], ["met4", 1204.970, 346.800], ["met4", 1204.970, 387.600], ["met4", 1204.970, 428.400], ["met4", 1204.970, 469.200], ["met4", 1204.970, 510.000], ["met4", 1204.970, 550.800], ["met4", 1204.970, 591.600], ["met4", 1204.970, 999.600], ["met4", 1204.970, 1040.400], ["met4", 1204.970, 1081.200], ["met4", 1204.970, 1530.000], ["met4", 1258.460, 20.400], ["met4", 1258.460, 61.200], ["met4", 1258.460, 102.000], ["met4", 1258.460, 142.800], ["met4", 1258.460, 183.600], ["met4", 1258.460, 224.400], ["met4", 1258.460, 265.200], ["met4", 1258.460, 306.000], ["met4", 1258.460, 346.800], ["met4", 1258.460, 387.600], ["met4", 1258.460, 428.400], ["met4", 1258.460, 469.200], ["met4", 1258.460, 510.000], ["met4", 1258.460, 550.800], ["met4", 1258.460, 591.600], ["met4", 1258.460, 999.600], ["met4", 1258.460, 1040.400], ["met4", 1258.460, 1081.200], ["met4", 1258.460, 1530.000], ["met4", 1287.300, 20.400], ["met4", 1287.300, 61.200], ["met4", 1287.300, 102.000], ["met4", 1287.300, 142.800], ["met4", 1287.300, 183.600], ["met4", 1287.300, 224.400], ["met4", 1287.300, 265.200], ["met4", 1287.300, 306.000], ["met4", 1287.300, 346.800], ["met4", 1287.300, 387.600], ["met4", 1287.300, 428.400], ["met4", 1287.300, 469.200], ["met4", 1287.300, 510.000], ["met4", 1287.300, 550.800], ["met4", 1287.300, 591.600], ["met4", 1287.300, 632.400], ["met4", 1287.300, 673.200], ["met4", 1287.300, 714.000], ["met4", 1287.300, 754.800], ["met4", 1287.300, 795.600], ["met4", 1287.300, 836.400], ["met4", 1287.300, 877.200], ["met4", 1287.300, 918.000], ["met4", 1287.300, 958.800], ["met4", 1287.300, 999.600], ["met4", 1287.300, 1040.400], ["met4", 1287.300, 1081.200], ["met4", 1287.300, 1122.000], ["met4", 1287.300, 1162.800], ["met4", 1287.300, 1203.600], ["met4", 1287.300, 1244.400], ["met4", 1287.300, 1285.200], ["met4", 1287.300, 1326.000], ["met4", 1287.300, 1366.800], ["met4", 1287.300, 1407.600], ["met4", 1287.300, 1448.400], ["met4", 1287.300, 1489.200], ["met4", 1287.300, 1530.000], ["met4", 1304.840, 20.400], ["met4", 1304.840, 61.200], ["met4", 1304.840, 102.000], ["met4", 1304.840, 142.800], ["met4", 1304.840, 183.600], ["met4", 1304.840, 224.400], ["met4", 1304.840, 265.200], ["met4", 1304.840, 306.000], ["met4", 1304.840, 346.800], ["met4", 1304.840, 387.600], ["met4", 1304.840, 428.400], ["met4", 1304.840, 469.200], ["met4", 1304.840, 510.000], ["met4", 1304.840, 550.800], ["met4", 1304.840, 591.600], ["met4", 1304.840, 632.400], ["met4", 1304.840, 673.200], ["met4", 1304.840, 714.000], ["met4", 1304.840, 754.800], ["met4", 1304.840, 795.600], ["met4", 1304.840, 836.400], ["met4", 1304.840, 877.200], ["met4", 1304.840, 918.000], ["met4", 1304.840, 958.800], ["met4", 1304.840, 999.600], ["met4", 1304.840, 1040.400], ["met4", 1304.840, 1081.200], ["met4", 1304.840, 1122.000], ["met4", 1304.840, 1162.800], ["met4", 1304.840, 1203.600], ["met4", 1304.840, 1244.400], ["met4", 1304.840, 1285.200], ["met4", 1304.840, 1326.000], ["met4", 1304.840, 1366.800], ["met4", 1304.840, 1407.600], ["met4", 1304.840, 1448.400], ["met4", 1304.840, 1489.200], ["met4", 1304.840, 1530.000], ["met4", 1335.720, 20.400], ["met4", 1335.720, 61.200], ["met4", 1335.720, 102.000], ["met4", 1335.720, 142.800], ["met4", 1335.720, 183.600], ["met4", 1335.720, 224.400], ["met4", 1335.720, 265.200], ["met4", 1335.720, 306.000], ["met4", 1335.720, 346.800], ["met4", 1335.720, 387.600], ["met4", 1335.720, 428.400], ["met4", 1335.720, 469.200], ["met4", 1335.720, 510.000], ["met4", 1335.720, 550.800], ["met4", 1335.720, 591.600], ["met4", 1335.720, 632.400], ["met4", 1335.720, 673.200], ["met4", 1335.720, 714.000], ["met4", 1335.720, 754.800], ["met4", 1335.720, 795.600], ["met4", 1335.720, 836.400], ["met4", 1335.720, 877.200], ["met4", 1335.720, 918.000], ["met4", 1335.720, 958.800], ["met4", 1335.720, 999.600], ["met4", 1335.720, 1040.400], ["met4", 1335.720, 1081.200], ["met4", 1335.720, 1122.000], ["met4", 1335.720, 1162.800], ["met4", 1335.720, 1203.600], ["met4", 1335.720, 1244.400], ["met4", 1335.720, 1285.200], ["met4", 1335.720, 1326.000], ["met4", 1335.720, 1366.800], ["met4", 1335.720, 1407.600], ["met4", 1335.720, 1448.400], ["met4", 1335.720, 1489.200], ["met4", 1335.720, 1530.000], ["met4", 1353.260, 20.400], ["met4", 1353.260, 61.200], ["met4", 1353.260, 102.000], ["met4", 1353.260, 142.800], ["met4", 1353.260, 183.600], ["met4", 1353.260, 224.400], ["met4", 1353.260, 265.200], ["met4", 1353.260, 306.000], ["met4", 1353.260, 346.800], ["met4", 1353.260, 387.600], ["met4", 1353.260, 428.400], ["met4", 1353.260, 469.200], ["met4", 1353.260, 510.000], ["met4", 1353.260, 550.800], ["met4", 1353.260, 591.600], ["met4", 1353.260, 632.400], ["met4", 1353.260, 673.200], ["met4", 1353.260, 714.000], ["met4", 1353.260, 754.800], ["met4", 1353.260, 795.600], ["met4", 1353.260, 836.400], ["met4", 1353.260, 877.200], ["met4", 1353.260, 918.000], ["met4", 1353.260, 958.800], ["met4", 1353.260, 999.600], ["met4", 1353.260, 1040.400], ["met4", 1353.260, 1081.200], ["met4", 1353.260, 1122.000], ["met4", 1353.260, 1162.800], ["met4", 1353.260, 1203.600], ["met4", 1353.260, 1244.400], ["met4", 1353.260, 1285.200], ["met4", 1353.260, 1326.000], ["met4", 1353.260, 1366.800], ["met4", 1353.260, 1407.600], ["met4", 1353.260, 1448.400], ["met4", 1353.260, 1489.200], ["met4", 1353.260, 1530.000], ["met4", 1363.150, 20.400], ["met4", 1363.150, 510.000], ["met4", 1363.150, 550.800], ["met4", 1363.150, 591.600], ["met4", 1363.150, 632.400], ["met4", 1363.150, 673.200], ["met4", 1363.150, 714.000], ["met4", 1363.150, 754.800], ["met4", 1363.150, 795.600], ["met4", 1363.150, 836.400], ["met4", 1363.150, 877.200], ["met4", 1363.150, 918.000], ["met4", 1363.150, 958.800], ["met4", 1363.150, 999.600], ["met4", 1363.150, 1040.400], ["met4", 1363.150, 1081.200], ["met4", 1363.150, 1122.000], ["met4", 1363.150, 1162.800], ["met4", 1363.150, 1203.600], ["met4", 1363.150, 1244.400], ["met4", 1363.150, 1285.200], ["met4", 1363.150, 1326.000], ["met4", 1363.150, 1366.800], ["met4", 1363.150, 1407.600], ["met4", 1363.150, 1448.400], ["met4", 1363.150, 1489.200], ["met4", 1363.150, 1530.000], ["met4", 1373.040, 20.400], ["met4", 1373.040, 510.000], ["met4", 1373.040, 550.800], ["met4", 1373.040, 591.600], ["met4", 1373.040, 632.400], ["met4", 1373.040, 673.200], ["met4", 1373.040, 714.000], ["met4", 1373.040, 754.800], ["met4", 1373.040, 795.600], ["met4", 1373.040, 836.400], ["met4", 1373.040, 877.200], ["met4", 1373.040, 918.000], ["met4", 1373.040, 958.800], ["met4", 1373.040, 999.600], ["met4", 1373.040, 1040.400], ["met4", 1373.040, 1081.200], ["met4", 1373.040, 1122.000], ["met4", 1373.040, 1162.800], ["met4", 1373.040, 1203.600], ["met4", 1373.040, 1244.400], ["met4", 1373.040, 1285.200], ["met4", 1373.040, 1326.000], ["met4", 1373.040, 1366.800], ["met4", 1373.040, 1407.600], ["met4", 1373.040, 1448.400], ["met4", 1373.040, 1489.200], ["met4", 1373.040, 1530.000], ["met4", 2042.160, 20.400], ["met4", 2042.160, 61.200], ["met4", 2042.160, 102.000], ["met4", 2042.160, 142.800], ["met4", 2042.160, 183.600], ["met4", 2042.160, 224.400], ["met4", 2042.160, 265.200], ["met4", 2042.160, 306.000], ["met4", 2042.160, 346.800], ["met4", 2042.160, 387.600], ["met4", 2042.160, 428.400], ["met4", 2042.160, 469.200], ["met4", 2042.160, 510.000], ["met4", 2042.160, 550.800], ["met4", 2042.160, 591.600], ["met4", 2042.160, 1040.400], ["met4", 2042.160, 1081.200], ["met4", 2042.160, 1530.000], ["met4", 2052.050, 20.400], ["met4", 2052.050, 61.200], ["met4", 2052.050, 102.000], ["met4", 2052.050, 142.800], ["met4", 2052.050, 183.600], ["met4", 2052.050, 224.400], ["met4", 2052.050, 265.200], ["met4", 2052.050, 306.000], ["met4", 2052.050, 346.800], ["met4", 2052.050, 387.600], ["met4", 2052.050, 428.400], ["met4", 2052.050, 469.200], ["met4", 2052.050, 510.000], ["met4", 2052.050, 550.800], ["met4", 2052.050, 591.600], ["met4", 2052.050, 1040.400], ["met4", 2052.050, 1081.200], ["met4", 2052.050, 1530.000], ["met4", 2061.940, 20.400], ["met4", 2061.940, 61.200], ["met4", 2061.940, 102.000], ["met4", 2061.940, 142.800], ["met4", 2061.940, 183.600], ["met4", 2061.940, 224.400], ["met4", 2061.940, 265.200], ["met4", 2061.940, 306.000], ["met4", 2061.940, 346.800], ["met4", 2061.940, 387.600], ["met4", 2061.940, 428.400], ["met4", 2061.940, 469.200], ["met4", 2061.940, 510.000], ["met4", 2061.940, 550.800], ["met4", 2061.940, 591.600], ["met4", 2061.940, 632.400], ["met4", 2061.940, 673.200], ["met4", 2061.940, 714.000], ["met4", 2061.940, 754.800], ["met4", 2061.940, 795.600], ["met4", 2061.940, 836.400], ["met4", 2061.940, 877.200], ["met4", 2061.940, 918.000], ["met4", 2061.940, 958.800], ["met4", 2061.940, 999.600], ["met4", 2061.940, 1040.400], ["met4", 2061.940, 1081.200], ["met4", 2061.940, 1122.000], ["met4", 2061.940, 1162.800], ["met4", 2061.940, 1203.600], ["met4", 2061.940, 1244.400], ["met4", 2061.940, 1285.200], ["met4", 2061.940, 1326.000], ["met4", 2061.940, 1366.800], ["met4", 2061.940, 1407.600], ["met4", 2061.940, 1448.400], ["met4", 2061.940, 1489.200], ["met4", 2061.940, 1530.000], ["met4", 2076.720, 20.400], ["met4", 2076.720, 61.200], ["met4", 2076.720, 102.000], ["met4", 2076.720, 142.800], ["met4", 2076.720, 183.600], ["met4", 2076.720, 224.400], ["met4", 2076.720, 265.200], ["met4", 2076.720, 306.000], ["met4", 2076.720, 346.800], ["met4", 2076.720, 387.600], ["met4", 2076.720, 428.400], ["met4", 2076.720, 469.200], ["met4", 2076.720, 510.000], ["met4", 2076.720, 550.800], ["met4", 2076.720, 591.600], ["met4", 2076.720, 632.400], ["met4", 2076.720, 673.200], ["met4", 2076.720, 714.000], ["met4", 2076.720, 754.800], ["met4", 2076.720, 795.600], ["met4", 2076.720, 836.400], ["met4", 2076.720, 877.200], ["met4", 2076.720, 918.000], ["met4", 2076.720, 958.800], ["met4", 2076.720, 999.600], ["met4", 2076.720, 1040.400], ["met4", 2076.720, 1081.200], ["met4", 2076.720, 1122.000], ["met4", 2076.720, 1162.800], ["met4", 2076.720, 1203.600], ["met4", 2076.720, 1244.400], ["met4", 2076.720, 1285.200], ["met4", 2076.720, 1326.000], ["met4", 2076.720, 1366.800], ["met4", 2076.720, 1407.600], ["met4", 2076.720, 1448.400], ["met4", 2076.720, 1489.200], ["met4", 2076.720, 1530.000]]
