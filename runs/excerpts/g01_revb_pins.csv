# Written by scripts/check_em.py from sign-off's IR reports; not edited by hand.
net,x_um,y_low_um,y_high_um,feed_points,workload_ma,stress_ma,workload_feed_max_ma,stress_feed_max_ma
VDD,18.40,2.46,1252.50,13,0.894,1.468,0.122,0.205
VDD,94.00,2.46,1252.50,13,0.848,1.395,0.116,0.195
VDD,169.60,2.46,1252.50,13,0.598,2.454,0.078,0.371
VDD,245.20,2.46,1252.50,13,0.671,2.530,0.088,0.376
VDD,320.80,2.46,1252.50,13,0.791,2.713,0.124,0.402
VDD,396.40,2.46,1252.50,13,0.817,2.631,0.148,0.370
VDD,472.00,2.46,1252.50,13,0.798,2.633,0.145,0.376
VDD,547.60,2.46,1252.50,13,0.632,0.865,0.123,0.148
VDD,623.20,2.46,1252.50,13,0.765,2.473,0.101,0.376
VDD,698.80,2.46,1252.50,13,0.734,2.433,0.112,0.378
VDD,774.40,2.46,1252.50,13,0.735,2.448,0.124,0.391
VDD,850.00,2.46,1252.50,13,0.712,2.403,0.128,0.374
VDD,925.60,2.46,1252.50,13,0.719,2.416,0.134,0.375
VDD,1001.20,2.46,1252.50,13,0.392,0.501,0.084,0.107
VDD,1076.80,2.46,1252.50,13,1.369,1.559,0.282,0.319
VDD,1152.40,2.46,1252.50,13,1.467,1.600,0.305,0.332
VDD,1228.00,2.46,1252.50,13,1.631,1.730,0.331,0.352
VDD,1303.60,2.46,1252.50,13,1.852,1.934,0.343,0.360
VDD,1379.20,2.46,1252.50,13,2.063,2.137,0.342,0.357
VDD,1454.80,2.46,1252.50,13,2.244,2.317,0.341,0.355
VDD,1530.40,2.46,1252.50,13,2.451,2.531,0.332,0.346
VDD,1606.00,2.46,1252.50,13,2.609,2.705,0.330,0.343
VDD,1681.60,2.46,1252.50,13,2.558,2.659,0.302,0.316
VDD,1757.20,2.46,1252.50,13,2.254,2.352,0.274,0.287
VDD,1832.80,2.46,1252.50,13,1.943,2.025,0.232,0.243
VSS,56.20,2.05,1252.91,12,1.467,2.420,0.269,0.453
VSS,131.80,2.05,1252.91,12,0.594,2.165,0.095,0.331
VSS,207.40,2.05,1252.91,12,0.611,2.235,0.094,0.343
VSS,283.00,2.05,1252.91,12,0.704,2.325,0.121,0.339
VSS,358.60,2.05,1252.91,12,0.779,2.362,0.138,0.312
VSS,434.20,2.05,1252.91,12,0.761,2.324,0.137,0.304
VSS,509.80,2.05,1252.91,12,0.686,2.200,0.121,0.291
VSS,557.78,2.05,768.47,7,0.297,0.497,0.064,0.110
VSS,585.40,2.05,1252.91,12,0.655,1.840,0.100,0.247
VSS,661.00,2.05,1252.91,12,0.666,2.139,0.084,0.310
VSS,736.60,2.05,1252.91,12,0.671,2.146,0.096,0.317
VSS,812.20,2.05,1252.91,12,0.665,2.151,0.095,0.318
VSS,887.80,2.05,1252.91,12,0.676,2.173,0.097,0.319
VSS,963.40,2.05,1252.91,12,0.707,2.191,0.109,0.317
VSS,1039.00,2.05,1252.91,12,1.087,1.272,0.212,0.247
VSS,1114.60,2.05,1252.91,12,1.257,1.391,0.251,0.276
VSS,1190.20,2.05,1252.91,12,1.491,1.593,0.304,0.327
VSS,1265.80,2.05,1252.91,12,1.727,1.809,0.328,0.347
VSS,1341.40,2.05,1252.91,12,1.936,2.008,0.353,0.369
VSS,1417.00,2.05,1252.91,12,2.159,2.231,0.351,0.364
VSS,1492.60,2.05,1252.91,12,2.393,2.469,0.361,0.374
VSS,1568.20,2.05,1252.91,12,2.651,2.741,0.357,0.370
VSS,1643.80,2.05,1252.91,12,2.735,2.842,0.331,0.345
VSS,1719.40,2.05,1252.91,12,2.667,2.777,0.317,0.331
VSS,1795.00,2.05,1252.91,12,2.501,2.610,0.282,0.296
