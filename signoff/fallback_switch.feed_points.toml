# Bump feed points of the top, written by flow/fallback_switch/feed_points.tcl
# through 'make fallback_switch-feed-points'. Do not edit.
[power]
sources.VDD = [["M9", 18.360, 25.000], ["M9", 23.760, 25.000], ["M9", 29.160, 25.000], ["M9", 72.360, 25.000], ["M9", 77.760, 25.000], ["M9", 120.960, 25.000], ["M9", 126.360, 25.000], ["M9", 131.760, 25.000], ["M9", 169.560, 25.000], ["M9", 174.960, 25.000], ["M9", 180.360, 25.000], ["M9", 218.160, 25.000], ["M9", 223.560, 25.000], ["M9", 228.960, 25.000], ["M9", 272.160, 25.000], ["M9", 277.560, 25.000], ["M9", 282.960, 25.000], ["M9", 320.760, 25.000], ["M9", 326.160, 25.000], ["M9", 331.560, 25.000], ["M9", 369.360, 25.000], ["M9", 374.760, 25.000], ["M9", 380.160, 25.000], ["M9", 417.960, 25.000], ["M9", 423.360, 25.000], ["M9", 428.760, 25.000], ["M9", 471.960, 25.000], ["M9", 477.360, 25.000], ["M9", 482.760, 25.000], ["M9", 520.560, 25.000], ["M9", 525.960, 25.000], ["M9", 531.360, 25.000], ["M9", 569.160, 25.000], ["M9", 574.560, 25.000], ["M9", 579.960, 25.000], ["M9", 617.760, 25.000], ["M9", 623.160, 25.000], ["M9", 628.560, 25.000], ["M9", 671.760, 25.000], ["M9", 677.160, 25.000], ["M9", 682.560, 25.000], ["M9", 720.360, 25.000], ["M9", 725.760, 25.000], ["M9", 731.160, 25.000], ["M9", 768.960, 25.000], ["M9", 774.360, 25.000], ["M9", 779.760, 25.000], ["M9", 817.560, 25.000], ["M9", 822.960, 25.000], ["M9", 828.360, 25.000], ["M9", 871.560, 25.000], ["M9", 876.960, 25.000], ["M9", 882.360, 25.000], ["M9", 920.160, 25.000], ["M9", 925.560, 25.000], ["M9", 930.960, 25.000], ["M9", 968.760, 25.000], ["M9", 974.160, 25.000], ["M9", 979.560, 25.000], ["M9", 1017.360, 25.000], ["M9", 1022.760, 25.000], ["M9", 1028.160, 25.000], ["M9", 1071.360, 25.000], ["M9", 1076.760, 25.000], ["M9", 1082.160, 25.000], ["M9", 1119.960, 25.000], ["M9", 1125.360, 25.000], ["M9", 1130.760, 25.000], ["M9", 1168.560, 25.000], ["M9", 1173.960, 25.000], ["M9", 1179.360, 25.000], ["M9", 18.360, 75.000], ["M9", 23.760, 75.000], ["M9", 29.160, 75.000], ["M9", 72.360, 75.000], ["M9", 77.760, 75.000], ["M9", 120.960, 75.000], ["M9", 126.360, 75.000], ["M9", 131.760, 75.000], ["M9", 169.560, 75.000], ["M9", 174.960, 75.000], ["M9", 180.360, 75.000], ["M9", 218.160, 75.000], ["M9", 223.560, 75.000], ["M9", 228.960, 75.000], ["M9", 272.160, 75.000], ["M9", 277.560, 75.000], ["M9", 282.960, 75.000], ["M9", 320.760, 75.000], ["M9", 326.160, 75.000], ["M9", 331.560, 75.000], ["M9", 369.360, 75.000], ["M9", 374.760, 75.000], ["M9", 380.160, 75.000], ["M9", 417.960, 75.000], ["M9", 423.360, 75.000], ["M9", 428.760, 75.000], ["M9", 471.960, 75.000], ["M9", 477.360, 75.000], ["M9", 482.760, 75.000], ["M9", 520.560, 75.000], ["M9", 525.960, 75.000], ["M9", 531.360, 75.000], ["M9", 569.160, 75.000], ["M9", 574.560, 75.000], ["M9", 579.960, 75.000], ["M9", 617.760, 75.000], ["M9", 623.160, 75.000], ["M9", 628.560, 75.000], ["M9", 671.760, 75.000], ["M9", 677.160, 75.000], ["M9", 682.560, 75.000], ["M9", 720.360, 75.000], ["M9", 725.760, 75.000], ["M9", 731.160, 75.000], ["M9", 768.960, 75.000], ["M9", 774.360, 75.000], ["M9", 779.760, 75.000], ["M9", 817.560, 75.000], ["M9", 822.960, 75.000], ["M9", 828.360, 75.000], ["M9", 871.560, 75.000], ["M9", 876.960, 75.000], ["M9", 882.360, 75.000], ["M9", 920.160, 75.000], ["M9", 925.560, 75.000], ["M9", 930.960, 75.000], ["M9", 968.760, 75.000], ["M9", 974.160, 75.000], ["M9", 979.560, 75.000], ["M9", 1017.360, 75.000], ["M9", 1022.760, 75.000], ["M9", 1028.160, 75.000], ["M9", 1071.360, 75.000], ["M9", 1076.760, 75.000], ["M9", 1082.160, 75.000], ["M9", 1119.960, 75.000], ["M9", 1125.360, 75.000], ["M9", 1130.760, 75.000], ["M9", 1168.560, 75.000], ["M9", 1173.960, 75.000], ["M9", 1179.360, 75.000], ["M9", 18.360, 125.000], ["M9", 23.760, 125.000], ["M9", 29.160, 125.000], ["M9", 72.360, 125.000], ["M9", 77.760, 125.000], ["M9", 120.960, 125.000], ["M9", 126.360, 125.000], ["M9", 131.760, 125.000], ["M9", 169.560, 125.000], ["M9", 174.960, 125.000], ["M9", 180.360, 125.000], ["M9", 218.160, 125.000], ["M9", 223.560, 125.000], ["M9", 228.960, 125.000], ["M9", 272.160, 125.000], ["M9", 277.560, 125.000], ["M9", 282.960, 125.000], ["M9", 320.760, 125.000], ["M9", 326.160, 125.000], ["M9", 331.560, 125.000], ["M9", 369.360, 125.000], ["M9", 374.760, 125.000], ["M9", 380.160, 125.000], ["M9", 417.960, 125.000], ["M9", 423.360, 125.000], ["M9", 428.760, 125.000], ["M9", 471.960, 125.000], ["M9", 477.360, 125.000], ["M9", 482.760, 125.000], ["M9", 520.560, 125.000], ["M9", 525.960, 125.000], ["M9", 531.360, 125.000], ["M9", 569.160, 125.000], ["M9", 574.560, 125.000], ["M9", 579.960, 125.000], ["M9", 617.760, 125.000], ["M9", 623.160, 125.000], ["M9", 628.560, 125.000], ["M9", 671.760, 125.000], ["M9", 677.160, 125.000], ["M9", 682.560, 125.000], ["M9", 720.360, 125.000], ["M9", 725.760, 125.000], ["M9", 731.160, 125.000], ["M9", 768.960, 125.000], ["M9", 774.360, 125.000], ["M9", 779.760, 125.000], ["M9", 817.560, 125.000], ["M9", 822.960, 125.000], ["M9", 828.360, 125.000], ["M9", 871.560, 125.000], ["M9", 876.960, 125.000], ["M9", 882.360, 125.000], ["M9", 920.160, 125.000], ["M9", 925.560, 125.000], ["M9", 930.960, 125.000], ["M9", 968.760, 125.000], ["M9", 974.160, 125.000], ["M9", 979.560, 125.000], ["M9", 1017.360, 125.000], ["M9", 1022.760, 125.000], ["M9", 1028.160, 125.000], ["M9", 1071.360, 125.000], ["M9", 1076.760, 125.000], ["M9", 1082.160, 125.000], ["M9", 1119.960, 125.000], ["M9", 1125.360, 125.000], ["M9", 1130.760, 125.000], ["M9", 1168.560, 125.000], ["M9", 1173.960, 125.000], ["M9", 1179.360, 125.000], ["M9", 18.360, 175.000], ["M9", 23.760, 175.000], ["M9", 29.160, 175.000], ["M9", 72.360, 175.000], ["M9", 77.760, 175.000], ["M9", 120.960, 175.000], ["M9", 126.360, 175.000], ["M9", 131.760, 175.000], ["M9", 169.560, 175.000], ["M9", 174.960, 175.000], ["M9", 180.360, 175.000], ["M9", 218.160, 175.000], ["M9", 223.560, 175.000], ["M9", 228.960, 175.000], ["M9", 272.160, 175.000], ["M9", 277.560, 175.000], ["M9", 282.960, 175.000], ["M9", 320.760, 175.000], ["M9", 326.160, 175.000], ["M9", 331.560, 175.000], ["M9", 369.360, 175.000], ["M9", 374.760, 175.000], ["M9", 380.160, 175.000], ["M9", 417.960, 175.000], ["M9", 423.360, 175.000], ["M9", 428.760, 175.000], ["M9", 471.960, 175.000], ["M9", 477.360, 175.000], ["M9", 482.760, 175.000], ["M9", 520.560, 175.000], ["M9", 525.960, 175.000], ["M9", 531.360, 175.000], ["M9", 569.160, 175.000], ["M9", 574.560, 175.000], ["M9", 579.960, 175.000], ["M9", 617.760, 175.000], ["M9", 623.160, 175.000], ["M9", 628.560, 175.000], ["M9", 671.760, 175.000], ["M9", 677.160, 175.000], ["M9", 682.560, 175.000], ["M9", 720.360, 175.000], ["M9", 725.760, 175.000], ["M9", 731.160, 175.000], ["M9", 768.960, 175.000], ["M9", 774.360, 175.000], ["M9", 779.760, 175.000], ["M9", 817.560, 175.000], ["M9", 822.960, 175.000], ["M9", 828.360, 175.000], ["M9", 871.560, 175.000], ["M9", 876.960, 175.000], ["M9", 882.360, 175.000], ["M9", 920.160, 175.000], ["M9", 925.560, 175.000], ["M9", 930.960, 175.000], ["M9", 968.760, 175.000], ["M9", 974.160, 175.000], ["M9", 979.560, 175.000], ["M9", 1017.360, 175.000], ["M9", 1022.760, 175.000], ["M9", 1028.160, 175.000], ["M9", 1071.360, 175.000], ["M9", 1076.760, 175.000], ["M9", 1082.160, 175.000], ["M9", 1119.960, 175.000], ["M9", 1125.360, 175.000], ["M9", 1130.760, 175.000], ["M9", 1168.560, 175.000], ["M9", 1173.960, 175.000], ["M9", 1179.360, 175.000], ["M9", 18.360, 225.000], ["M9", 23.760, 225.000], ["M9", 29.160, 225.000], ["M9", 72.360, 225.000], ["M9", 77.760, 225.000], ["M9", 120.960, 225.000], ["M9", 126.360, 225.000], ["M9", 131.760, 225.000], ["M9", 169.560, 225.000], ["M9", 174.960, 225.000], ["M9", 180.360, 225.000], ["M9", 218.160, 225.000], ["M9", 223.560, 225.000], ["M9", 228.960, 225.000], ["M9", 272.160, 225.000], ["M9", 277.560, 225.000], ["M9", 282.960, 225.000], ["M9", 320.760, 225.000], ["M9", 326.160, 225.000], ["M9", 331.560, 225.000], ["M9", 369.360, 225.000], ["M9", 374.760, 225.000], ["M9", 380.160, 225.000], ["M9", 417.960, 225.000], ["M9", 423.360, 225.000], ["M9", 428.760, 225.000], ["M9", 471.960, 225.000], ["M9", 477.360, 225.000], ["M9", 482.760, 225.000], ["M9", 520.560, 225.000], ["M9", 525.960, 225.000], ["M9", 531.360, 225.000], ["M9", 569.160, 225.000], ["M9", 574.560, 225.000], ["M9", 579.960, 225.000], ["M9", 617.760, 225.000], ["M9", 623.160, 225.000], ["M9", 628.560, 225.000], ["M9", 671.760, 225.000], ["M9", 677.160, 225.000], ["M9", 682.560, 225.000], ["M9", 720.360, 225.000], ["M9", 725.760, 225.000], ["M9", 731.160, 225.000], ["M9", 768.960, 225.000], ["M9", 774.360, 225.000], ["M9", 779.760, 225.000], ["M9", 817.560, 225.000], ["M9", 822.960, 225.000], ["M9", 828.360, 225.000], ["M9", 871.560, 225.000], ["M9", 876.960, 225.000], ["M9", 882.360, 225.000], ["M9", 920.160, 225.000], ["M9", 925.560, 225.000], ["M9", 930.960, 225.000], ["M9", 968.760, 225.000], ["M9", 974.160, 225.000], ["M9", 979.560, 225.000], ["M9", 1017.360, 225.000], ["M9", 1022.760, 225.000], ["M9", 1028.160, 225.000], ["M9", 1071.360, 225.000], ["M9", 1076.760, 225.000], ["M9", 1082.160, 225.000], ["M9", 1119.960, 225.000], ["M9", 1125.360, 225.000], ["M9", 1130.760, 225.000], ["M9", 1168.560, 225.000], ["M9", 1173.960, 225.000], ["M9", 1179.360, 225.000], ["M9", 18.360, 275.000], ["M9", 23.760, 275.000], ["M9", 29.160, 275.000], ["M9", 72.360, 275.000], ["M9", 77.760, 275.000], ["M9", 120.960, 275.000], ["M9", 126.360, 275.000], ["M9", 131.760, 275.000], ["M9", 169.560, 275.000], ["M9", 174.960, 275.000], ["M9", 180.360, 275.000], ["M9", 218.160, 275.000], ["M9", 223.560, 275.000], ["M9", 228.960, 275.000], ["M9", 272.160, 275.000], ["M9", 277.560, 275.000], ["M9", 282.960, 275.000], ["M9", 320.760, 275.000], ["M9", 326.160, 275.000], ["M9", 331.560, 275.000], ["M9", 369.360, 275.000], ["M9", 374.760, 275.000], ["M9", 380.160, 275.000], ["M9", 417.960, 275.000], ["M9", 423.360, 275.000], ["M9", 428.760, 275.000], ["M9", 471.960, 275.000], ["M9", 477.360, 275.000], ["M9", 482.760, 275.000], ["M9", 520.560, 275.000], ["M9", 525.960, 275.000], ["M9", 531.360, 275.000], ["M9", 569.160, 275.000], ["M9", 574.560, 275.000], ["M9", 579.960, 275.000], ["M9", 617.760, 275.000], ["M9", 623.160, 275.000], ["M9", 628.560, 275.000], ["M9", 671.760, 275.000], ["M9", 677.160, 275.000], ["M9", 682.560, 275.000], ["M9", 720.360, 275.000], ["M9", 725.760, 275.000], ["M9", 731.160, 275.000], ["M9", 768.960, 275.000], ["M9", 774.360, 275.000], ["M9", 779.760, 275.000], ["M9", 817.560, 275.000], ["M9", 822.960, 275.000], ["M9", 828.360, 275.000], ["M9", 871.560, 275.000], ["M9", 876.960, 275.000], ["M9", 882.360, 275.000], ["M9", 920.160, 275.000], ["M9", 925.560, 275.000], ["M9", 930.960, 275.000], ["M9", 968.760, 275.000], ["M9", 974.160, 275.000], ["M9", 979.560, 275.000], ["M9", 1017.360, 275.000], ["M9", 1022.760, 275.000], ["M9", 1028.160, 275.000], ["M9", 1071.360, 275.000], ["M9", 1076.760, 275.000], ["M9", 1082.160, 275.000], ["M9", 1119.960, 275.000], ["M9", 1125.360, 275.000], ["M9", 1130.760, 275.000], ["M9", 1168.560, 275.000], ["M9", 1173.960, 275.000], ["M9", 1179.360, 275.000]]
sources.VSS = [["M9", 42.660, 50.000], ["M9", 48.060, 50.000], ["M9", 53.460, 50.000], ["M9", 96.660, 50.000], ["M9", 102.060, 50.000], ["M9", 107.460, 50.000], ["M9", 145.260, 50.000], ["M9", 150.660, 50.000], ["M9", 156.060, 50.000], ["M9", 193.860, 50.000], ["M9", 199.260, 50.000], ["M9", 204.660, 50.000], ["M9", 242.460, 50.000], ["M9", 247.860, 50.000], ["M9", 253.260, 50.000], ["M9", 296.460, 50.000], ["M9", 301.860, 50.000], ["M9", 307.260, 50.000], ["M9", 345.060, 50.000], ["M9", 350.460, 50.000], ["M9", 355.860, 50.000], ["M9", 393.660, 50.000], ["M9", 399.060, 50.000], ["M9", 404.460, 50.000], ["M9", 442.260, 50.000], ["M9", 447.660, 50.000], ["M9", 453.060, 50.000], ["M9", 496.260, 50.000], ["M9", 501.660, 50.000], ["M9", 507.060, 50.000], ["M9", 544.860, 50.000], ["M9", 550.260, 50.000], ["M9", 555.660, 50.000], ["M9", 593.460, 50.000], ["M9", 598.860, 50.000], ["M9", 604.260, 50.000], ["M9", 642.060, 50.000], ["M9", 647.460, 50.000], ["M9", 652.860, 50.000], ["M9", 696.060, 50.000], ["M9", 701.460, 50.000], ["M9", 706.860, 50.000], ["M9", 744.660, 50.000], ["M9", 750.060, 50.000], ["M9", 755.460, 50.000], ["M9", 793.260, 50.000], ["M9", 798.660, 50.000], ["M9", 804.060, 50.000], ["M9", 847.260, 50.000], ["M9", 852.660, 50.000], ["M9", 895.860, 50.000], ["M9", 901.260, 50.000], ["M9", 906.660, 50.000], ["M9", 944.460, 50.000], ["M9", 949.860, 50.000], ["M9", 955.260, 50.000], ["M9", 993.060, 50.000], ["M9", 998.460, 50.000], ["M9", 1003.860, 50.000], ["M9", 1047.060, 50.000], ["M9", 1052.460, 50.000], ["M9", 1057.860, 50.000], ["M9", 1095.660, 50.000], ["M9", 1101.060, 50.000], ["M9", 1106.460, 50.000], ["M9", 1144.260, 50.000], ["M9", 1149.660, 50.000], ["M9", 1155.060, 50.000], ["M9", 42.660, 100.000], ["M9", 48.060, 100.000], ["M9", 53.460, 100.000], ["M9", 96.660, 100.000], ["M9", 102.060, 100.000], ["M9", 107.460, 100.000], ["M9", 145.260, 100.000], ["M9", 150.660, 100.000], ["M9", 156.060, 100.000], ["M9", 193.860, 100.000], ["M9", 199.260, 100.000], ["M9", 204.660, 100.000], ["M9", 242.460, 100.000], ["M9", 247.860, 100.000], ["M9", 253.260, 100.000], ["M9", 296.460, 100.000], ["M9", 301.860, 100.000], ["M9", 307.260, 100.000], ["M9", 345.060, 100.000], ["M9", 350.460, 100.000], ["M9", 355.860, 100.000], ["M9", 393.660, 100.000], ["M9", 399.060, 100.000], ["M9", 404.460, 100.000], ["M9", 442.260, 100.000], ["M9", 447.660, 100.000], ["M9", 453.060, 100.000], ["M9", 496.260, 100.000], ["M9", 501.660, 100.000], ["M9", 507.060, 100.000], ["M9", 544.860, 100.000], ["M9", 550.260, 100.000], ["M9", 555.660, 100.000], ["M9", 593.460, 100.000], ["M9", 598.860, 100.000], ["M9", 604.260, 100.000], ["M9", 642.060, 100.000], ["M9", 647.460, 100.000], ["M9", 652.860, 100.000], ["M9", 696.060, 100.000], ["M9", 701.460, 100.000], ["M9", 706.860, 100.000], ["M9", 744.660, 100.000], ["M9", 750.060, 100.000], ["M9", 755.460, 100.000], ["M9", 793.260, 100.000], ["M9", 798.660, 100.000], ["M9", 804.060, 100.000], ["M9", 847.260, 100.000], ["M9", 852.660, 100.000], ["M9", 895.860, 100.000], ["M9", 901.260, 100.000], ["M9", 906.660, 100.000], ["M9", 944.460, 100.000], ["M9", 949.860, 100.000], ["M9", 955.260, 100.000], ["M9", 993.060, 100.000], ["M9", 998.460, 100.000], ["M9", 1003.860, 100.000], ["M9", 1047.060, 100.000], ["M9", 1052.460, 100.000], ["M9", 1057.860, 100.000], ["M9", 1095.660, 100.000], ["M9", 1101.060, 100.000], ["M9", 1106.460, 100.000], ["M9", 1144.260, 100.000], ["M9", 1149.660, 100.000], ["M9", 1155.060, 100.000], ["M9", 42.660, 150.000], ["M9", 48.060, 150.000], ["M9", 53.460, 150.000], ["M9", 96.660, 150.000], ["M9", 102.060, 150.000], ["M9", 107.460, 150.000], ["M9", 145.260, 150.000], ["M9", 150.660, 150.000], ["M9", 156.060, 150.000], ["M9", 193.860, 150.000], ["M9", 199.260, 150.000], ["M9", 204.660, 150.000], ["M9", 242.460, 150.000], ["M9", 247.860, 150.000], ["M9", 253.260, 150.000], ["M9", 296.460, 150.000], ["M9", 301.860, 150.000], ["M9", 307.260, 150.000], ["M9", 345.060, 150.000], ["M9", 350.460, 150.000], ["M9", 355.860, 150.000], ["M9", 393.660, 150.000], ["M9", 399.060, 150.000], ["M9", 404.460, 150.000], ["M9", 442.260, 150.000], ["M9", 447.660, 150.000], ["M9", 453.060, 150.000], ["M9", 496.260, 150.000], ["M9", 501.660, 150.000], ["M9", 507.060, 150.000], ["M9", 544.860, 150.000], ["M9", 550.260, 150.000], ["M9", 555.660, 150.000], ["M9", 593.460, 150.000], ["M9", 598.860, 150.000], ["M9", 604.260, 150.000], ["M9", 642.060, 150.000], ["M9", 647.460, 150.000], ["M9", 652.860, 150.000], ["M9", 696.060, 150.000], ["M9", 701.460, 150.000], ["M9", 706.860, 150.000], ["M9", 744.660, 150.000], ["M9", 750.060, 150.000], ["M9", 755.460, 150.000], ["M9", 793.260, 150.000], ["M9", 798.660, 150.000], ["M9", 804.060, 150.000], ["M9", 847.260, 150.000], ["M9", 852.660, 150.000], ["M9", 895.860, 150.000], ["M9", 901.260, 150.000], ["M9", 906.660, 150.000], ["M9", 944.460, 150.000], ["M9", 949.860, 150.000], ["M9", 955.260, 150.000], ["M9", 993.060, 150.000], ["M9", 998.460, 150.000], ["M9", 1003.860, 150.000], ["M9", 1047.060, 150.000], ["M9", 1052.460, 150.000], ["M9", 1057.860, 150.000], ["M9", 1095.660, 150.000], ["M9", 1101.060, 150.000], ["M9", 1106.460, 150.000], ["M9", 1144.260, 150.000], ["M9", 1149.660, 150.000], ["M9", 1155.060, 150.000], ["M9", 42.660, 200.000], ["M9", 48.060, 200.000], ["M9", 53.460, 200.000], ["M9", 96.660, 200.000], ["M9", 102.060, 200.000], ["M9", 107.460, 200.000], ["M9", 145.260, 200.000], ["M9", 150.660, 200.000], ["M9", 156.060, 200.000], ["M9", 193.860, 200.000], ["M9", 199.260, 200.000], ["M9", 204.660, 200.000], ["M9", 242.460, 200.000], ["M9", 247.860, 200.000], ["M9", 253.260, 200.000], ["M9", 296.460, 200.000], ["M9", 301.860, 200.000], ["M9", 307.260, 200.000], ["M9", 345.060, 200.000], ["M9", 350.460, 200.000], ["M9", 355.860, 200.000], ["M9", 393.660, 200.000], ["M9", 399.060, 200.000], ["M9", 404.460, 200.000], ["M9", 442.260, 200.000], ["M9", 447.660, 200.000], ["M9", 453.060, 200.000], ["M9", 496.260, 200.000], ["M9", 501.660, 200.000], ["M9", 507.060, 200.000], ["M9", 544.860, 200.000], ["M9", 550.260, 200.000], ["M9", 555.660, 200.000], ["M9", 593.460, 200.000], ["M9", 598.860, 200.000], ["M9", 604.260, 200.000], ["M9", 642.060, 200.000], ["M9", 647.460, 200.000], ["M9", 652.860, 200.000], ["M9", 696.060, 200.000], ["M9", 701.460, 200.000], ["M9", 706.860, 200.000], ["M9", 744.660, 200.000], ["M9", 750.060, 200.000], ["M9", 755.460, 200.000], ["M9", 793.260, 200.000], ["M9", 798.660, 200.000], ["M9", 804.060, 200.000], ["M9", 847.260, 200.000], ["M9", 852.660, 200.000], ["M9", 895.860, 200.000], ["M9", 901.260, 200.000], ["M9", 906.660, 200.000], ["M9", 944.460, 200.000], ["M9", 949.860, 200.000], ["M9", 955.260, 200.000], ["M9", 993.060, 200.000], ["M9", 998.460, 200.000], ["M9", 1003.860, 200.000], ["M9", 1047.060, 200.000], ["M9", 1052.460, 200.000], ["M9", 1057.860, 200.000], ["M9", 1095.660, 200.000], ["M9", 1101.060, 200.000], ["M9", 1106.460, 200.000], ["M9", 1144.260, 200.000], ["M9", 1149.660, 200.000], ["M9", 1155.060, 200.000], ["M9", 42.660, 250.000], ["M9", 48.060, 250.000], ["M9", 53.460, 250.000], ["M9", 96.660, 250.000], ["M9", 102.060, 250.000], ["M9", 107.460, 250.000], ["M9", 145.260, 250.000], ["M9", 150.660, 250.000], ["M9", 156.060, 250.000], ["M9", 193.860, 250.000], ["M9", 199.260, 250.000], ["M9", 204.660, 250.000], ["M9", 242.460, 250.000], ["M9", 247.860, 250.000], ["M9", 253.260, 250.000], ["M9", 296.460, 250.000], ["M9", 301.860, 250.000], ["M9", 307.260, 250.000], ["M9", 345.060, 250.000], ["M9", 350.460, 250.000], ["M9", 355.860, 250.000], ["M9", 393.660, 250.000], ["M9", 399.060, 250.000], ["M9", 404.460, 250.000], ["M9", 442.260, 250.000], ["M9", 447.660, 250.000], ["M9", 453.060, 250.000], ["M9", 496.260, 250.000], ["M9", 501.660, 250.000], ["M9", 507.060, 250.000], ["M9", 544.860, 250.000], ["M9", 550.260, 250.000], ["M9", 555.660, 250.000], ["M9", 593.460, 250.000], ["M9", 598.860, 250.000], ["M9", 604.260, 250.000], ["M9", 642.060, 250.000], ["M9", 647.460, 250.000], ["M9", 652.860, 250.000], ["M9", 696.060, 250.000], ["M9", 701.460, 250.000], ["M9", 706.860, 250.000], ["M9", 744.660, 250.000], ["M9", 750.060, 250.000], ["M9", 755.460, 250.000], ["M9", 793.260, 250.000], ["M9", 798.660, 250.000], ["M9", 804.060, 250.000], ["M9", 847.260, 250.000], ["M9", 852.660, 250.000], ["M9", 895.860, 250.000], ["M9", 901.260, 250.000], ["M9", 906.660, 250.000], ["M9", 944.460, 250.000], ["M9", 949.860, 250.000], ["M9", 955.260, 250.000], ["M9", 993.060, 250.000], ["M9", 998.460, 250.000], ["M9", 1003.860, 250.000], ["M9", 1047.060, 250.000], ["M9", 1052.460, 250.000], ["M9", 1057.860, 250.000], ["M9", 1095.660, 250.000], ["M9", 1101.060, 250.000], ["M9", 1106.460, 250.000], ["M9", 1144.260, 250.000], ["M9", 1149.660, 250.000], ["M9", 1155.060, 250.000], ["M9", 42.660, 300.000], ["M9", 48.060, 300.000], ["M9", 53.460, 300.000], ["M9", 96.660, 300.000], ["M9", 102.060, 300.000], ["M9", 107.460, 300.000], ["M9", 145.260, 300.000], ["M9", 150.660, 300.000], ["M9", 156.060, 300.000], ["M9", 193.860, 300.000], ["M9", 199.260, 300.000], ["M9", 204.660, 300.000], ["M9", 242.460, 300.000], ["M9", 247.860, 300.000], ["M9", 253.260, 300.000], ["M9", 296.460, 300.000], ["M9", 301.860, 300.000], ["M9", 307.260, 300.000], ["M9", 345.060, 300.000], ["M9", 350.460, 300.000], ["M9", 355.860, 300.000], ["M9", 393.660, 300.000], ["M9", 399.060, 300.000], ["M9", 404.460, 300.000], ["M9", 442.260, 300.000], ["M9", 447.660, 300.000], ["M9", 453.060, 300.000], ["M9", 496.260, 300.000], ["M9", 501.660, 300.000], ["M9", 507.060, 300.000], ["M9", 544.860, 300.000], ["M9", 550.260, 300.000], ["M9", 555.660, 300.000], ["M9", 593.460, 300.000], ["M9", 598.860, 300.000], ["M9", 604.260, 300.000], ["M9", 642.060, 300.000], ["M9", 647.460, 300.000], ["M9", 652.860, 300.000], ["M9", 696.060, 300.000], ["M9", 701.460, 300.000], ["M9", 706.860, 300.000], ["M9", 744.660, 300.000], ["M9", 750.060, 300.000], ["M9", 755.460, 300.000], ["M9", 793.260, 300.000], ["M9", 798.660, 300.000], ["M9", 804.060, 300.000], ["M9", 847.260, 300.000], ["M9", 852.660, 300.000], ["M9", 895.860, 300.000], ["M9", 901.260, 300.000], ["M9", 906.660, 300.000], ["M9", 944.460, 300.000], ["M9", 949.860, 300.000], ["M9", 955.260, 300.000], ["M9", 993.060, 300.000], ["M9", 998.460, 300.000], ["M9", 1003.860, 300.000], ["M9", 1047.060, 300.000], ["M9", 1052.460, 300.000], ["M9", 1057.860, 300.000], ["M9", 1095.660, 300.000], ["M9", 1101.060, 300.000], ["M9", 1106.460, 300.000], ["M9", 1144.260, 300.000], ["M9", 1149.660, 300.000], ["M9", 1155.060, 300.000]]
