# Bump feed points of the top, written by flow/fallback_switch/feed_points.tcl
# through 'make fallback_switch-feed-points'. Do not edit.
[power]
sources.VDD = [["M9", 21.060, 25.000], ["M9", 31.860, 25.000], ["M9", 75.060, 25.000], ["M9", 118.260, 25.000], ["M9", 129.060, 25.000], ["M9", 172.260, 25.000], ["M9", 226.260, 25.000], ["M9", 269.460, 25.000], ["M9", 280.260, 25.000], ["M9", 323.460, 25.000], ["M9", 377.460, 25.000], ["M9", 420.660, 25.000], ["M9", 431.460, 25.000], ["M9", 474.660, 25.000], ["M9", 517.860, 25.000], ["M9", 528.660, 25.000], ["M9", 571.860, 25.000], ["M9", 582.660, 25.000], ["M9", 625.860, 25.000], ["M9", 669.060, 25.000], ["M9", 679.860, 25.000], ["M9", 723.060, 25.000], ["M9", 777.060, 25.000], ["M9", 820.260, 25.000], ["M9", 831.060, 25.000], ["M9", 874.260, 25.000], ["M9", 917.460, 25.000], ["M9", 928.260, 25.000], ["M9", 971.460, 25.000], ["M9", 982.260, 25.000], ["M9", 1025.460, 25.000], ["M9", 1068.660, 25.000], ["M9", 1079.460, 25.000], ["M9", 21.060, 75.000], ["M9", 31.860, 75.000], ["M9", 75.060, 75.000], ["M9", 118.260, 75.000], ["M9", 129.060, 75.000], ["M9", 172.260, 75.000], ["M9", 226.260, 75.000], ["M9", 269.460, 75.000], ["M9", 280.260, 75.000], ["M9", 323.460, 75.000], ["M9", 377.460, 75.000], ["M9", 420.660, 75.000], ["M9", 431.460, 75.000], ["M9", 474.660, 75.000], ["M9", 517.860, 75.000], ["M9", 528.660, 75.000], ["M9", 571.860, 75.000], ["M9", 582.660, 75.000], ["M9", 625.860, 75.000], ["M9", 669.060, 75.000], ["M9", 679.860, 75.000], ["M9", 723.060, 75.000], ["M9", 777.060, 75.000], ["M9", 820.260, 75.000], ["M9", 831.060, 75.000], ["M9", 874.260, 75.000], ["M9", 917.460, 75.000], ["M9", 928.260, 75.000], ["M9", 971.460, 75.000], ["M9", 982.260, 75.000], ["M9", 1025.460, 75.000], ["M9", 1068.660, 75.000], ["M9", 1079.460, 75.000], ["M9", 21.060, 125.000], ["M9", 31.860, 125.000], ["M9", 75.060, 125.000], ["M9", 118.260, 125.000], ["M9", 129.060, 125.000], ["M9", 172.260, 125.000], ["M9", 226.260, 125.000], ["M9", 269.460, 125.000], ["M9", 280.260, 125.000], ["M9", 323.460, 125.000], ["M9", 377.460, 125.000], ["M9", 420.660, 125.000], ["M9", 431.460, 125.000], ["M9", 474.660, 125.000], ["M9", 517.860, 125.000], ["M9", 528.660, 125.000], ["M9", 571.860, 125.000], ["M9", 582.660, 125.000], ["M9", 625.860, 125.000], ["M9", 669.060, 125.000], ["M9", 679.860, 125.000], ["M9", 723.060, 125.000], ["M9", 777.060, 125.000], ["M9", 820.260, 125.000], ["M9", 831.060, 125.000], ["M9", 874.260, 125.000], ["M9", 917.460, 125.000], ["M9", 928.260, 125.000], ["M9", 971.460, 125.000], ["M9", 982.260, 125.000], ["M9", 1025.460, 125.000], ["M9", 1068.660, 125.000], ["M9", 1079.460, 125.000], ["M9", 21.060, 175.000], ["M9", 31.860, 175.000], ["M9", 75.060, 175.000], ["M9", 118.260, 175.000], ["M9", 129.060, 175.000], ["M9", 172.260, 175.000], ["M9", 226.260, 175.000], ["M9", 269.460, 175.000], ["M9", 280.260, 175.000], ["M9", 323.460, 175.000], ["M9", 377.460, 175.000], ["M9", 420.660, 175.000], ["M9", 431.460, 175.000], ["M9", 474.660, 175.000], ["M9", 517.860, 175.000], ["M9", 528.660, 175.000], ["M9", 571.860, 175.000], ["M9", 582.660, 175.000], ["M9", 625.860, 175.000], ["M9", 669.060, 175.000], ["M9", 679.860, 175.000], ["M9", 723.060, 175.000], ["M9", 777.060, 175.000], ["M9", 820.260, 175.000], ["M9", 831.060, 175.000], ["M9", 874.260, 175.000], ["M9", 917.460, 175.000], ["M9", 928.260, 175.000], ["M9", 971.460, 175.000], ["M9", 982.260, 175.000], ["M9", 1025.460, 175.000], ["M9", 1068.660, 175.000], ["M9", 1079.460, 175.000], ["M9", 21.060, 225.000], ["M9", 31.860, 225.000], ["M9", 75.060, 225.000], ["M9", 118.260, 225.000], ["M9", 129.060, 225.000], ["M9", 172.260, 225.000], ["M9", 226.260, 225.000], ["M9", 269.460, 225.000], ["M9", 280.260, 225.000], ["M9", 323.460, 225.000], ["M9", 377.460, 225.000], ["M9", 420.660, 225.000], ["M9", 431.460, 225.000], ["M9", 474.660, 225.000], ["M9", 517.860, 225.000], ["M9", 528.660, 225.000], ["M9", 571.860, 225.000], ["M9", 582.660, 225.000], ["M9", 625.860, 225.000], ["M9", 669.060, 225.000], ["M9", 679.860, 225.000], ["M9", 723.060, 225.000], ["M9", 777.060, 225.000], ["M9", 820.260, 225.000], ["M9", 831.060, 225.000], ["M9", 874.260, 225.000], ["M9", 917.460, 225.000], ["M9", 928.260, 225.000], ["M9", 971.460, 225.000], ["M9", 982.260, 225.000], ["M9", 1025.460, 225.000], ["M9", 1068.660, 225.000], ["M9", 1079.460, 225.000], ["M9", 21.060, 275.000], ["M9", 31.860, 275.000], ["M9", 75.060, 275.000], ["M9", 118.260, 275.000], ["M9", 129.060, 275.000], ["M9", 172.260, 275.000], ["M9", 226.260, 275.000], ["M9", 269.460, 275.000], ["M9", 280.260, 275.000], ["M9", 323.460, 275.000], ["M9", 377.460, 275.000], ["M9", 420.660, 275.000], ["M9", 431.460, 275.000], ["M9", 474.660, 275.000], ["M9", 517.860, 275.000], ["M9", 528.660, 275.000], ["M9", 571.860, 275.000], ["M9", 582.660, 275.000], ["M9", 625.860, 275.000], ["M9", 669.060, 275.000], ["M9", 679.860, 275.000], ["M9", 723.060, 275.000], ["M9", 777.060, 275.000], ["M9", 820.260, 275.000], ["M9", 831.060, 275.000], ["M9", 874.260, 275.000], ["M9", 917.460, 275.000], ["M9", 928.260, 275.000], ["M9", 971.460, 275.000], ["M9", 982.260, 275.000], ["M9", 1025.460, 275.000], ["M9", 1068.660, 275.000], ["M9", 1079.460, 275.000]]
sources.VSS = [["M9", 48.060, 50.000], ["M9", 102.060, 50.000], ["M9", 145.260, 50.000], ["M9", 156.060, 50.000], ["M9", 199.260, 50.000], ["M9", 242.460, 50.000], ["M9", 253.260, 50.000], ["M9", 296.460, 50.000], ["M9", 307.260, 50.000], ["M9", 350.460, 50.000], ["M9", 393.660, 50.000], ["M9", 404.460, 50.000], ["M9", 447.660, 50.000], ["M9", 501.660, 50.000], ["M9", 544.860, 50.000], ["M9", 555.660, 50.000], ["M9", 598.860, 50.000], ["M9", 642.060, 50.000], ["M9", 652.860, 50.000], ["M9", 696.060, 50.000], ["M9", 706.860, 50.000], ["M9", 750.060, 50.000], ["M9", 793.260, 50.000], ["M9", 804.060, 50.000], ["M9", 847.260, 50.000], ["M9", 901.260, 50.000], ["M9", 944.460, 50.000], ["M9", 955.260, 50.000], ["M9", 998.460, 50.000], ["M9", 1052.460, 50.000], ["M9", 1095.660, 50.000], ["M9", 1106.460, 50.000], ["M9", 48.060, 100.000], ["M9", 102.060, 100.000], ["M9", 145.260, 100.000], ["M9", 156.060, 100.000], ["M9", 199.260, 100.000], ["M9", 242.460, 100.000], ["M9", 253.260, 100.000], ["M9", 296.460, 100.000], ["M9", 307.260, 100.000], ["M9", 350.460, 100.000], ["M9", 393.660, 100.000], ["M9", 404.460, 100.000], ["M9", 447.660, 100.000], ["M9", 501.660, 100.000], ["M9", 544.860, 100.000], ["M9", 555.660, 100.000], ["M9", 598.860, 100.000], ["M9", 642.060, 100.000], ["M9", 652.860, 100.000], ["M9", 696.060, 100.000], ["M9", 706.860, 100.000], ["M9", 750.060, 100.000], ["M9", 793.260, 100.000], ["M9", 804.060, 100.000], ["M9", 847.260, 100.000], ["M9", 901.260, 100.000], ["M9", 944.460, 100.000], ["M9", 955.260, 100.000], ["M9", 998.460, 100.000], ["M9", 1052.460, 100.000], ["M9", 1095.660, 100.000], ["M9", 1106.460, 100.000], ["M9", 48.060, 150.000], ["M9", 102.060, 150.000], ["M9", 145.260, 150.000], ["M9", 156.060, 150.000], ["M9", 199.260, 150.000], ["M9", 242.460, 150.000], ["M9", 253.260, 150.000], ["M9", 296.460, 150.000], ["M9", 307.260, 150.000], ["M9", 350.460, 150.000], ["M9", 393.660, 150.000], ["M9", 404.460, 150.000], ["M9", 447.660, 150.000], ["M9", 501.660, 150.000], ["M9", 544.860, 150.000], ["M9", 555.660, 150.000], ["M9", 598.860, 150.000], ["M9", 642.060, 150.000], ["M9", 652.860, 150.000], ["M9", 696.060, 150.000], ["M9", 706.860, 150.000], ["M9", 750.060, 150.000], ["M9", 793.260, 150.000], ["M9", 804.060, 150.000], ["M9", 847.260, 150.000], ["M9", 901.260, 150.000], ["M9", 944.460, 150.000], ["M9", 955.260, 150.000], ["M9", 998.460, 150.000], ["M9", 1052.460, 150.000], ["M9", 1095.660, 150.000], ["M9", 1106.460, 150.000], ["M9", 48.060, 200.000], ["M9", 102.060, 200.000], ["M9", 145.260, 200.000], ["M9", 156.060, 200.000], ["M9", 199.260, 200.000], ["M9", 242.460, 200.000], ["M9", 253.260, 200.000], ["M9", 296.460, 200.000], ["M9", 307.260, 200.000], ["M9", 350.460, 200.000], ["M9", 393.660, 200.000], ["M9", 404.460, 200.000], ["M9", 447.660, 200.000], ["M9", 501.660, 200.000], ["M9", 544.860, 200.000], ["M9", 555.660, 200.000], ["M9", 598.860, 200.000], ["M9", 642.060, 200.000], ["M9", 652.860, 200.000], ["M9", 696.060, 200.000], ["M9", 706.860, 200.000], ["M9", 750.060, 200.000], ["M9", 793.260, 200.000], ["M9", 804.060, 200.000], ["M9", 847.260, 200.000], ["M9", 901.260, 200.000], ["M9", 944.460, 200.000], ["M9", 955.260, 200.000], ["M9", 998.460, 200.000], ["M9", 1052.460, 200.000], ["M9", 1095.660, 200.000], ["M9", 1106.460, 200.000], ["M9", 48.060, 250.000], ["M9", 102.060, 250.000], ["M9", 145.260, 250.000], ["M9", 156.060, 250.000], ["M9", 199.260, 250.000], ["M9", 242.460, 250.000], ["M9", 253.260, 250.000], ["M9", 296.460, 250.000], ["M9", 307.260, 250.000], ["M9", 350.460, 250.000], ["M9", 393.660, 250.000], ["M9", 404.460, 250.000], ["M9", 447.660, 250.000], ["M9", 501.660, 250.000], ["M9", 544.860, 250.000], ["M9", 555.660, 250.000], ["M9", 598.860, 250.000], ["M9", 642.060, 250.000], ["M9", 652.860, 250.000], ["M9", 696.060, 250.000], ["M9", 706.860, 250.000], ["M9", 750.060, 250.000], ["M9", 793.260, 250.000], ["M9", 804.060, 250.000], ["M9", 847.260, 250.000], ["M9", 901.260, 250.000], ["M9", 944.460, 250.000], ["M9", 955.260, 250.000], ["M9", 998.460, 250.000], ["M9", 1052.460, 250.000], ["M9", 1095.660, 250.000], ["M9", 1106.460, 250.000]]
