# Written by flow/power_grid.tcl: the bump array of flow/config/power.tcl as points on the M9 straps
[power]
sources.VDD = [["M9", 18.760, 16.680], ["M9", 18.760, 20.680], ["M9", 18.760, 24.680], ["M9", 18.760, 28.680], ["M9", 16.360, 16.680], ["M9", 16.360, 20.680], ["M9", 16.360, 24.680], ["M9", 16.360, 28.680], ["M9", 13.960, 16.680], ["M9", 13.960, 20.680], ["M9", 13.960, 24.680], ["M9", 13.960, 28.680], ["M9", 11.560, 16.680], ["M9", 11.560, 20.680], ["M9", 11.560, 24.680], ["M9", 11.560, 28.680], ["M9", 9.160, 16.680], ["M9", 9.160, 20.680], ["M9", 9.160, 24.680], ["M9", 9.160, 28.680], ["M9", 6.760, 16.680], ["M9", 6.760, 20.680], ["M9", 6.760, 24.680], ["M9", 6.760, 28.680], ["M9", 4.360, 16.680], ["M9", 4.360, 20.680], ["M9", 4.360, 24.680], ["M9", 4.360, 28.680], ["M9", 69.160, 16.680], ["M9", 69.160, 20.680], ["M9", 69.160, 24.680], ["M9", 69.160, 28.680], ["M9", 66.760, 16.680], ["M9", 66.760, 20.680], ["M9", 66.760, 24.680], ["M9", 66.760, 28.680], ["M9", 64.360, 16.680], ["M9", 64.360, 20.680], ["M9", 64.360, 24.680], ["M9", 64.360, 28.680], ["M9", 61.960, 16.680], ["M9", 61.960, 20.680], ["M9", 61.960, 24.680], ["M9", 61.960, 28.680], ["M9", 59.560, 16.680], ["M9", 59.560, 20.680], ["M9", 59.560, 24.680], ["M9", 59.560, 28.680], ["M9", 57.160, 16.680], ["M9", 57.160, 20.680], ["M9", 57.160, 24.680], ["M9", 57.160, 28.680], ["M9", 54.760, 16.680], ["M9", 54.760, 20.680], ["M9", 54.760, 24.680], ["M9", 54.760, 28.680], ["M9", 119.560, 16.680], ["M9", 119.560, 20.680], ["M9", 119.560, 24.680], ["M9", 119.560, 28.680], ["M9", 117.160, 16.680], ["M9", 117.160, 20.680], ["M9", 117.160, 24.680], ["M9", 117.160, 28.680], ["M9", 114.760, 16.680], ["M9", 114.760, 20.680], ["M9", 114.760, 24.680], ["M9", 114.760, 28.680], ["M9", 112.360, 16.680], ["M9", 112.360, 20.680], ["M9", 112.360, 24.680], ["M9", 112.360, 28.680], ["M9", 109.960, 16.680], ["M9", 109.960, 20.680], ["M9", 109.960, 24.680], ["M9", 109.960, 28.680], ["M9", 107.560, 16.680], ["M9", 107.560, 20.680], ["M9", 107.560, 24.680], ["M9", 107.560, 28.680], ["M9", 105.160, 16.680], ["M9", 105.160, 20.680], ["M9", 105.160, 24.680], ["M9", 105.160, 28.680], ["M9", 169.960, 16.680], ["M9", 169.960, 20.680], ["M9", 169.960, 24.680], ["M9", 169.960, 28.680], ["M9", 167.560, 16.680], ["M9", 167.560, 20.680], ["M9", 167.560, 24.680], ["M9", 167.560, 28.680], ["M9", 165.160, 16.680], ["M9", 165.160, 20.680], ["M9", 165.160, 24.680], ["M9", 165.160, 28.680], ["M9", 162.760, 16.680], ["M9", 162.760, 20.680], ["M9", 162.760, 24.680], ["M9", 162.760, 28.680], ["M9", 160.360, 16.680], ["M9", 160.360, 20.680], ["M9", 160.360, 24.680], ["M9", 160.360, 28.680], ["M9", 157.960, 16.680], ["M9", 157.960, 20.680], ["M9", 157.960, 24.680], ["M9", 157.960, 28.680], ["M9", 155.560, 16.680], ["M9", 155.560, 20.680], ["M9", 155.560, 24.680], ["M9", 155.560, 28.680], ["M9", 220.360, 16.680], ["M9", 220.360, 20.680], ["M9", 220.360, 24.680], ["M9", 220.360, 28.680], ["M9", 217.960, 16.680], ["M9", 217.960, 20.680], ["M9", 217.960, 24.680], ["M9", 217.960, 28.680], ["M9", 215.560, 16.680], ["M9", 215.560, 20.680], ["M9", 215.560, 24.680], ["M9", 215.560, 28.680], ["M9", 213.160, 16.680], ["M9", 213.160, 20.680], ["M9", 213.160, 24.680], ["M9", 213.160, 28.680], ["M9", 210.760, 16.680], ["M9", 210.760, 20.680], ["M9", 210.760, 24.680], ["M9", 210.760, 28.680], ["M9", 208.360, 16.680], ["M9", 208.360, 20.680], ["M9", 208.360, 24.680], ["M9", 208.360, 28.680], ["M9", 205.960, 16.680], ["M9", 205.960, 20.680], ["M9", 205.960, 24.680], ["M9", 205.960, 28.680], ["M9", 270.760, 16.680], ["M9", 270.760, 20.680], ["M9", 270.760, 24.680], ["M9", 270.760, 28.680], ["M9", 268.360, 16.680], ["M9", 268.360, 20.680], ["M9", 268.360, 24.680], ["M9", 268.360, 28.680], ["M9", 265.960, 16.680], ["M9", 265.960, 20.680], ["M9", 265.960, 24.680], ["M9", 265.960, 28.680], ["M9", 263.560, 16.680], ["M9", 263.560, 20.680], ["M9", 263.560, 24.680], ["M9", 263.560, 28.680], ["M9", 261.160, 16.680], ["M9", 261.160, 20.680], ["M9", 261.160, 24.680], ["M9", 261.160, 28.680], ["M9", 258.760, 16.680], ["M9", 258.760, 20.680], ["M9", 258.760, 24.680], ["M9", 258.760, 28.680], ["M9", 256.360, 16.680], ["M9", 256.360, 20.680], ["M9", 256.360, 24.680], ["M9", 256.360, 28.680], ["M9", 318.760, 16.680], ["M9", 318.760, 20.680], ["M9", 318.760, 24.680], ["M9", 318.760, 28.680], ["M9", 316.360, 16.680], ["M9", 316.360, 20.680], ["M9", 316.360, 24.680], ["M9", 316.360, 28.680], ["M9", 313.960, 16.680], ["M9", 313.960, 20.680], ["M9", 313.960, 24.680], ["M9", 313.960, 28.680], ["M9", 311.560, 16.680], ["M9", 311.560, 20.680], ["M9", 311.560, 24.680], ["M9", 311.560, 28.680], ["M9", 309.160, 16.680], ["M9", 309.160, 20.680], ["M9", 309.160, 24.680], ["M9", 309.160, 28.680], ["M9", 306.760, 16.680], ["M9", 306.760, 20.680], ["M9", 306.760, 24.680], ["M9", 306.760, 28.680], ["M9", 304.360, 16.680], ["M9", 304.360, 20.680], ["M9", 304.360, 24.680], ["M9", 304.360, 28.680], ["M9", 45.160, 62.040], ["M9", 45.160, 66.040], ["M9", 45.160, 70.040], ["M9", 45.160, 74.040], ["M9", 42.760, 62.040], ["M9", 42.760, 66.040], ["M9", 42.760, 70.040], ["M9", 42.760, 74.040], ["M9", 40.360, 62.040], ["M9", 40.360, 66.040], ["M9", 40.360, 70.040], ["M9", 40.360, 74.040], ["M9", 37.960, 62.040], ["M9", 37.960, 66.040], ["M9", 37.960, 70.040], ["M9", 37.960, 74.040], ["M9", 35.560, 62.040], ["M9", 35.560, 66.040], ["M9", 35.560, 70.040], ["M9", 35.560, 74.040], ["M9", 33.160, 62.040], ["M9", 33.160, 66.040], ["M9", 33.160, 70.040], ["M9", 33.160, 74.040], ["M9", 30.760, 62.040], ["M9", 30.760, 66.040], ["M9", 30.760, 70.040], ["M9", 30.760, 74.040], ["M9", 95.560, 62.040], ["M9", 95.560, 66.040], ["M9", 95.560, 70.040], ["M9", 95.560, 74.040], ["M9", 93.160, 62.040], ["M9", 93.160, 66.040], ["M9", 93.160, 70.040], ["M9", 93.160, 74.040], ["M9", 90.760, 62.040], ["M9", 90.760, 66.040], ["M9", 90.760, 70.040], ["M9", 90.760, 74.040], ["M9", 88.360, 62.040], ["M9", 88.360, 66.040], ["M9", 88.360, 70.040], ["M9", 88.360, 74.040], ["M9", 85.960, 62.040], ["M9", 85.960, 66.040], ["M9", 85.960, 70.040], ["M9", 85.960, 74.040], ["M9", 83.560, 62.040], ["M9", 83.560, 66.040], ["M9", 83.560, 70.040], ["M9", 83.560, 74.040], ["M9", 81.160, 62.040], ["M9", 81.160, 66.040], ["M9", 81.160, 70.040], ["M9", 81.160, 74.040], ["M9", 143.560, 62.040], ["M9", 143.560, 66.040], ["M9", 143.560, 70.040], ["M9", 143.560, 74.040], ["M9", 141.160, 62.040], ["M9", 141.160, 66.040], ["M9", 141.160, 70.040], ["M9", 141.160, 74.040], ["M9", 138.760, 62.040], ["M9", 138.760, 66.040], ["M9", 138.760, 70.040], ["M9", 138.760, 74.040], ["M9", 136.360, 62.040], ["M9", 136.360, 66.040], ["M9", 136.360, 70.040], ["M9", 136.360, 74.040], ["M9", 133.960, 62.040], ["M9", 133.960, 66.040], ["M9", 133.960, 70.040], ["M9", 133.960, 74.040], ["M9", 131.560, 62.040], ["M9", 131.560, 66.040], ["M9", 131.560, 70.040], ["M9", 131.560, 74.040], ["M9", 129.160, 62.040], ["M9", 129.160, 66.040], ["M9", 129.160, 70.040], ["M9", 129.160, 74.040], ["M9", 193.960, 62.040], ["M9", 193.960, 66.040], ["M9", 193.960, 70.040], ["M9", 193.960, 74.040], ["M9", 191.560, 62.040], ["M9", 191.560, 66.040], ["M9", 191.560, 70.040], ["M9", 191.560, 74.040], ["M9", 189.160, 62.040], ["M9", 189.160, 66.040], ["M9", 189.160, 70.040], ["M9", 189.160, 74.040], ["M9", 186.760, 62.040], ["M9", 186.760, 66.040], ["M9", 186.760, 70.040], ["M9", 186.760, 74.040], ["M9", 184.360, 62.040], ["M9", 184.360, 66.040], ["M9", 184.360, 70.040], ["M9", 184.360, 74.040], ["M9", 181.960, 62.040], ["M9", 181.960, 66.040], ["M9", 181.960, 70.040], ["M9", 181.960, 74.040], ["M9", 179.560, 62.040], ["M9", 179.560, 66.040], ["M9", 179.560, 70.040], ["M9", 179.560, 74.040], ["M9", 244.360, 62.040], ["M9", 244.360, 66.040], ["M9", 244.360, 70.040], ["M9", 244.360, 74.040], ["M9", 241.960, 62.040], ["M9", 241.960, 66.040], ["M9", 241.960, 70.040], ["M9", 241.960, 74.040], ["M9", 239.560, 62.040], ["M9", 239.560, 66.040], ["M9", 239.560, 70.040], ["M9", 239.560, 74.040], ["M9", 237.160, 62.040], ["M9", 237.160, 66.040], ["M9", 237.160, 70.040], ["M9", 237.160, 74.040], ["M9", 234.760, 62.040], ["M9", 234.760, 66.040], ["M9", 234.760, 70.040], ["M9", 234.760, 74.040], ["M9", 232.360, 62.040], ["M9", 232.360, 66.040], ["M9", 232.360, 70.040], ["M9", 232.360, 74.040], ["M9", 229.960, 62.040], ["M9", 229.960, 66.040], ["M9", 229.960, 70.040], ["M9", 229.960, 74.040], ["M9", 294.760, 62.040], ["M9", 294.760, 66.040], ["M9", 294.760, 70.040], ["M9", 294.760, 74.040], ["M9", 292.360, 62.040], ["M9", 292.360, 66.040], ["M9", 292.360, 70.040], ["M9", 292.360, 74.040], ["M9", 289.960, 62.040], ["M9", 289.960, 66.040], ["M9", 289.960, 70.040], ["M9", 289.960, 74.040], ["M9", 287.560, 62.040], ["M9", 287.560, 66.040], ["M9", 287.560, 70.040], ["M9", 287.560, 74.040], ["M9", 285.160, 62.040], ["M9", 285.160, 66.040], ["M9", 285.160, 70.040], ["M9", 285.160, 74.040], ["M9", 282.760, 62.040], ["M9", 282.760, 66.040], ["M9", 282.760, 70.040], ["M9", 282.760, 74.040], ["M9", 280.360, 62.040], ["M9", 280.360, 66.040], ["M9", 280.360, 70.040], ["M9", 280.360, 74.040], ["M9", 345.160, 62.040], ["M9", 345.160, 66.040], ["M9", 345.160, 70.040], ["M9", 345.160, 74.040], ["M9", 342.760, 62.040], ["M9", 342.760, 66.040], ["M9", 342.760, 70.040], ["M9", 342.760, 74.040], ["M9", 340.360, 62.040], ["M9", 340.360, 66.040], ["M9", 340.360, 70.040], ["M9", 340.360, 74.040], ["M9", 337.960, 62.040], ["M9", 337.960, 66.040], ["M9", 337.960, 70.040], ["M9", 337.960, 74.040], ["M9", 335.560, 62.040], ["M9", 335.560, 66.040], ["M9", 335.560, 70.040], ["M9", 335.560, 74.040], ["M9", 333.160, 62.040], ["M9", 333.160, 66.040], ["M9", 333.160, 70.040], ["M9", 333.160, 74.040], ["M9", 330.760, 62.040], ["M9", 330.760, 66.040], ["M9", 330.760, 70.040], ["M9", 330.760, 74.040]]
sources.VSS = [["M9", 43.960, 16.680], ["M9", 43.960, 20.680], ["M9", 43.960, 24.680], ["M9", 43.960, 28.680], ["M9", 41.560, 16.680], ["M9", 41.560, 20.680], ["M9", 41.560, 24.680], ["M9", 41.560, 28.680], ["M9", 39.160, 16.680], ["M9", 39.160, 20.680], ["M9", 39.160, 24.680], ["M9", 39.160, 28.680], ["M9", 36.760, 16.680], ["M9", 36.760, 20.680], ["M9", 36.760, 24.680], ["M9", 36.760, 28.680], ["M9", 34.360, 16.680], ["M9", 34.360, 20.680], ["M9", 34.360, 24.680], ["M9", 34.360, 28.680], ["M9", 31.960, 16.680], ["M9", 31.960, 20.680], ["M9", 31.960, 24.680], ["M9", 31.960, 28.680], ["M9", 29.560, 16.680], ["M9", 29.560, 20.680], ["M9", 29.560, 24.680], ["M9", 29.560, 28.680], ["M9", 94.360, 16.680], ["M9", 94.360, 20.680], ["M9", 94.360, 24.680], ["M9", 94.360, 28.680], ["M9", 91.960, 16.680], ["M9", 91.960, 20.680], ["M9", 91.960, 24.680], ["M9", 91.960, 28.680], ["M9", 89.560, 16.680], ["M9", 89.560, 20.680], ["M9", 89.560, 24.680], ["M9", 89.560, 28.680], ["M9", 87.160, 16.680], ["M9", 87.160, 20.680], ["M9", 87.160, 24.680], ["M9", 87.160, 28.680], ["M9", 84.760, 16.680], ["M9", 84.760, 20.680], ["M9", 84.760, 24.680], ["M9", 84.760, 28.680], ["M9", 82.360, 16.680], ["M9", 82.360, 20.680], ["M9", 82.360, 24.680], ["M9", 82.360, 28.680], ["M9", 79.960, 16.680], ["M9", 79.960, 20.680], ["M9", 79.960, 24.680], ["M9", 79.960, 28.680], ["M9", 144.760, 16.680], ["M9", 144.760, 20.680], ["M9", 144.760, 24.680], ["M9", 144.760, 28.680], ["M9", 142.360, 16.680], ["M9", 142.360, 20.680], ["M9", 142.360, 24.680], ["M9", 142.360, 28.680], ["M9", 139.960, 16.680], ["M9", 139.960, 20.680], ["M9", 139.960, 24.680], ["M9", 139.960, 28.680], ["M9", 137.560, 16.680], ["M9", 137.560, 20.680], ["M9", 137.560, 24.680], ["M9", 137.560, 28.680], ["M9", 135.160, 16.680], ["M9", 135.160, 20.680], ["M9", 135.160, 24.680], ["M9", 135.160, 28.680], ["M9", 132.760, 16.680], ["M9", 132.760, 20.680], ["M9", 132.760, 24.680], ["M9", 132.760, 28.680], ["M9", 130.360, 16.680], ["M9", 130.360, 20.680], ["M9", 130.360, 24.680], ["M9", 130.360, 28.680], ["M9", 195.160, 16.680], ["M9", 195.160, 20.680], ["M9", 195.160, 24.680], ["M9", 195.160, 28.680], ["M9", 192.760, 16.680], ["M9", 192.760, 20.680], ["M9", 192.760, 24.680], ["M9", 192.760, 28.680], ["M9", 190.360, 16.680], ["M9", 190.360, 20.680], ["M9", 190.360, 24.680], ["M9", 190.360, 28.680], ["M9", 187.960, 16.680], ["M9", 187.960, 20.680], ["M9", 187.960, 24.680], ["M9", 187.960, 28.680], ["M9", 185.560, 16.680], ["M9", 185.560, 20.680], ["M9", 185.560, 24.680], ["M9", 185.560, 28.680], ["M9", 183.160, 16.680], ["M9", 183.160, 20.680], ["M9", 183.160, 24.680], ["M9", 183.160, 28.680], ["M9", 180.760, 16.680], ["M9", 180.760, 20.680], ["M9", 180.760, 24.680], ["M9", 180.760, 28.680], ["M9", 245.560, 16.680], ["M9", 245.560, 20.680], ["M9", 245.560, 24.680], ["M9", 245.560, 28.680], ["M9", 243.160, 16.680], ["M9", 243.160, 20.680], ["M9", 243.160, 24.680], ["M9", 243.160, 28.680], ["M9", 240.760, 16.680], ["M9", 240.760, 20.680], ["M9", 240.760, 24.680], ["M9", 240.760, 28.680], ["M9", 238.360, 16.680], ["M9", 238.360, 20.680], ["M9", 238.360, 24.680], ["M9", 238.360, 28.680], ["M9", 235.960, 16.680], ["M9", 235.960, 20.680], ["M9", 235.960, 24.680], ["M9", 235.960, 28.680], ["M9", 233.560, 16.680], ["M9", 233.560, 20.680], ["M9", 233.560, 24.680], ["M9", 233.560, 28.680], ["M9", 231.160, 16.680], ["M9", 231.160, 20.680], ["M9", 231.160, 24.680], ["M9", 231.160, 28.680], ["M9", 293.560, 16.680], ["M9", 293.560, 20.680], ["M9", 293.560, 24.680], ["M9", 293.560, 28.680], ["M9", 291.160, 16.680], ["M9", 291.160, 20.680], ["M9", 291.160, 24.680], ["M9", 291.160, 28.680], ["M9", 288.760, 16.680], ["M9", 288.760, 20.680], ["M9", 288.760, 24.680], ["M9", 288.760, 28.680], ["M9", 286.360, 16.680], ["M9", 286.360, 20.680], ["M9", 286.360, 24.680], ["M9", 286.360, 28.680], ["M9", 283.960, 16.680], ["M9", 283.960, 20.680], ["M9", 283.960, 24.680], ["M9", 283.960, 28.680], ["M9", 281.560, 16.680], ["M9", 281.560, 20.680], ["M9", 281.560, 24.680], ["M9", 281.560, 28.680], ["M9", 279.160, 16.680], ["M9", 279.160, 20.680], ["M9", 279.160, 24.680], ["M9", 279.160, 28.680], ["M9", 343.960, 16.680], ["M9", 343.960, 20.680], ["M9", 343.960, 24.680], ["M9", 343.960, 28.680], ["M9", 341.560, 16.680], ["M9", 341.560, 20.680], ["M9", 341.560, 24.680], ["M9", 341.560, 28.680], ["M9", 339.160, 16.680], ["M9", 339.160, 20.680], ["M9", 339.160, 24.680], ["M9", 339.160, 28.680], ["M9", 336.760, 16.680], ["M9", 336.760, 20.680], ["M9", 336.760, 24.680], ["M9", 336.760, 28.680], ["M9", 334.360, 16.680], ["M9", 334.360, 20.680], ["M9", 334.360, 24.680], ["M9", 334.360, 28.680], ["M9", 331.960, 16.680], ["M9", 331.960, 20.680], ["M9", 331.960, 24.680], ["M9", 331.960, 28.680], ["M9", 329.560, 16.680], ["M9", 329.560, 20.680], ["M9", 329.560, 24.680], ["M9", 329.560, 28.680], ["M9", 19.960, 62.040], ["M9", 19.960, 66.040], ["M9", 19.960, 70.040], ["M9", 19.960, 74.040], ["M9", 17.560, 62.040], ["M9", 17.560, 66.040], ["M9", 17.560, 70.040], ["M9", 17.560, 74.040], ["M9", 15.160, 62.040], ["M9", 15.160, 66.040], ["M9", 15.160, 70.040], ["M9", 15.160, 74.040], ["M9", 12.760, 62.040], ["M9", 12.760, 66.040], ["M9", 12.760, 70.040], ["M9", 12.760, 74.040], ["M9", 10.360, 62.040], ["M9", 10.360, 66.040], ["M9", 10.360, 70.040], ["M9", 10.360, 74.040], ["M9", 7.960, 62.040], ["M9", 7.960, 66.040], ["M9", 7.960, 70.040], ["M9", 7.960, 74.040], ["M9", 5.560, 62.040], ["M9", 5.560, 66.040], ["M9", 5.560, 70.040], ["M9", 5.560, 74.040], ["M9", 70.360, 62.040], ["M9", 70.360, 66.040], ["M9", 70.360, 70.040], ["M9", 70.360, 74.040], ["M9", 67.960, 62.040], ["M9", 67.960, 66.040], ["M9", 67.960, 70.040], ["M9", 67.960, 74.040], ["M9", 65.560, 62.040], ["M9", 65.560, 66.040], ["M9", 65.560, 70.040], ["M9", 65.560, 74.040], ["M9", 63.160, 62.040], ["M9", 63.160, 66.040], ["M9", 63.160, 70.040], ["M9", 63.160, 74.040], ["M9", 60.760, 62.040], ["M9", 60.760, 66.040], ["M9", 60.760, 70.040], ["M9", 60.760, 74.040], ["M9", 58.360, 62.040], ["M9", 58.360, 66.040], ["M9", 58.360, 70.040], ["M9", 58.360, 74.040], ["M9", 55.960, 62.040], ["M9", 55.960, 66.040], ["M9", 55.960, 70.040], ["M9", 55.960, 74.040], ["M9", 120.760, 62.040], ["M9", 120.760, 66.040], ["M9", 120.760, 70.040], ["M9", 120.760, 74.040], ["M9", 118.360, 62.040], ["M9", 118.360, 66.040], ["M9", 118.360, 70.040], ["M9", 118.360, 74.040], ["M9", 115.960, 62.040], ["M9", 115.960, 66.040], ["M9", 115.960, 70.040], ["M9", 115.960, 74.040], ["M9", 113.560, 62.040], ["M9", 113.560, 66.040], ["M9", 113.560, 70.040], ["M9", 113.560, 74.040], ["M9", 111.160, 62.040], ["M9", 111.160, 66.040], ["M9", 111.160, 70.040], ["M9", 111.160, 74.040], ["M9", 108.760, 62.040], ["M9", 108.760, 66.040], ["M9", 108.760, 70.040], ["M9", 108.760, 74.040], ["M9", 106.360, 62.040], ["M9", 106.360, 66.040], ["M9", 106.360, 70.040], ["M9", 106.360, 74.040], ["M9", 168.760, 62.040], ["M9", 168.760, 66.040], ["M9", 168.760, 70.040], ["M9", 168.760, 74.040], ["M9", 166.360, 62.040], ["M9", 166.360, 66.040], ["M9", 166.360, 70.040], ["M9", 166.360, 74.040], ["M9", 163.960, 62.040], ["M9", 163.960, 66.040], ["M9", 163.960, 70.040], ["M9", 163.960, 74.040], ["M9", 161.560, 62.040], ["M9", 161.560, 66.040], ["M9", 161.560, 70.040], ["M9", 161.560, 74.040], ["M9", 159.160, 62.040], ["M9", 159.160, 66.040], ["M9", 159.160, 70.040], ["M9", 159.160, 74.040], ["M9", 156.760, 62.040], ["M9", 156.760, 66.040], ["M9", 156.760, 70.040], ["M9", 156.760, 74.040], ["M9", 154.360, 62.040], ["M9", 154.360, 66.040], ["M9", 154.360, 70.040], ["M9", 154.360, 74.040], ["M9", 219.160, 62.040], ["M9", 219.160, 66.040], ["M9", 219.160, 70.040], ["M9", 219.160, 74.040], ["M9", 216.760, 62.040], ["M9", 216.760, 66.040], ["M9", 216.760, 70.040], ["M9", 216.760, 74.040], ["M9", 214.360, 62.040], ["M9", 214.360, 66.040], ["M9", 214.360, 70.040], ["M9", 214.360, 74.040], ["M9", 211.960, 62.040], ["M9", 211.960, 66.040], ["M9", 211.960, 70.040], ["M9", 211.960, 74.040], ["M9", 209.560, 62.040], ["M9", 209.560, 66.040], ["M9", 209.560, 70.040], ["M9", 209.560, 74.040], ["M9", 207.160, 62.040], ["M9", 207.160, 66.040], ["M9", 207.160, 70.040], ["M9", 207.160, 74.040], ["M9", 204.760, 62.040], ["M9", 204.760, 66.040], ["M9", 204.760, 70.040], ["M9", 204.760, 74.040], ["M9", 269.560, 62.040], ["M9", 269.560, 66.040], ["M9", 269.560, 70.040], ["M9", 269.560, 74.040], ["M9", 267.160, 62.040], ["M9", 267.160, 66.040], ["M9", 267.160, 70.040], ["M9", 267.160, 74.040], ["M9", 264.760, 62.040], ["M9", 264.760, 66.040], ["M9", 264.760, 70.040], ["M9", 264.760, 74.040], ["M9", 262.360, 62.040], ["M9", 262.360, 66.040], ["M9", 262.360, 70.040], ["M9", 262.360, 74.040], ["M9", 259.960, 62.040], ["M9", 259.960, 66.040], ["M9", 259.960, 70.040], ["M9", 259.960, 74.040], ["M9", 257.560, 62.040], ["M9", 257.560, 66.040], ["M9", 257.560, 70.040], ["M9", 257.560, 74.040], ["M9", 255.160, 62.040], ["M9", 255.160, 66.040], ["M9", 255.160, 70.040], ["M9", 255.160, 74.040], ["M9", 319.960, 62.040], ["M9", 319.960, 66.040], ["M9", 319.960, 70.040], ["M9", 319.960, 74.040], ["M9", 317.560, 62.040], ["M9", 317.560, 66.040], ["M9", 317.560, 70.040], ["M9", 317.560, 74.040], ["M9", 315.160, 62.040], ["M9", 315.160, 66.040], ["M9", 315.160, 70.040], ["M9", 315.160, 74.040], ["M9", 312.760, 62.040], ["M9", 312.760, 66.040], ["M9", 312.760, 70.040], ["M9", 312.760, 74.040], ["M9", 310.360, 62.040], ["M9", 310.360, 66.040], ["M9", 310.360, 70.040], ["M9", 310.360, 74.040], ["M9", 307.960, 62.040], ["M9", 307.960, 66.040], ["M9", 307.960, 70.040], ["M9", 307.960, 74.040], ["M9", 305.560, 62.040], ["M9", 305.560, 66.040], ["M9", 305.560, 70.040], ["M9", 305.560, 74.040]]
