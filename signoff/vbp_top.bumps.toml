[power]
# written by flow/bumps.py from the top's grid: 38 VDD and 37 VSS bumps on a 50 um grid, 16 um pads
sources.VDD = [["M9", 7.200, 17.247], ["M9", 7.200, 22.580], ["M9", 7.200, 27.913], ["M9", 72.000, 17.247], ["M9", 72.000, 22.580], ["M9", 72.000, 27.913], ["M9", 115.200, 17.247], ["M9", 115.200, 22.580], ["M9", 115.200, 27.913], ["M9", 158.400, 17.247], ["M9", 158.400, 22.580], ["M9", 158.400, 27.913], ["M9", 223.200, 17.247], ["M9", 223.200, 22.580], ["M9", 223.200, 27.913], ["M9", 266.400, 17.247], ["M9", 266.400, 22.580], ["M9", 266.400, 27.913], ["M9", 309.600, 17.247], ["M9", 309.600, 22.580], ["M9", 309.600, 27.913], ["M9", 352.800, 17.247], ["M9", 352.800, 22.580], ["M9", 352.800, 27.913], ["M9", 28.800, 67.247], ["M9", 28.800, 72.580], ["M9", 28.800, 77.913], ["M9", 93.600, 67.247], ["M9", 93.600, 72.580], ["M9", 93.600, 77.913], ["M9", 136.800, 67.247], ["M9", 136.800, 72.580], ["M9", 136.800, 77.913], ["M9", 180.000, 67.247], ["M9", 180.000, 72.580], ["M9", 180.000, 77.913], ["M9", 244.800, 67.247], ["M9", 244.800, 72.580], ["M9", 244.800, 77.913], ["M9", 288.000, 67.247], ["M9", 288.000, 72.580], ["M9", 288.000, 77.913], ["M9", 331.200, 67.247], ["M9", 331.200, 72.580], ["M9", 331.200, 77.913], ["M9", 7.200, 117.247], ["M9", 7.200, 122.580], ["M9", 7.200, 127.913], ["M9", 72.000, 117.247], ["M9", 72.000, 122.580], ["M9", 72.000, 127.913], ["M9", 115.200, 117.247], ["M9", 115.200, 122.580], ["M9", 115.200, 127.913], ["M9", 158.400, 117.247], ["M9", 158.400, 122.580], ["M9", 158.400, 127.913], ["M9", 223.200, 117.247], ["M9", 223.200, 122.580], ["M9", 223.200, 127.913], ["M9", 266.400, 117.247], ["M9", 266.400, 122.580], ["M9", 266.400, 127.913], ["M9", 309.600, 117.247], ["M9", 309.600, 122.580], ["M9", 309.600, 127.913], ["M9", 352.800, 117.247], ["M9", 352.800, 122.580], ["M9", 352.800, 127.913], ["M9", 28.800, 167.247], ["M9", 28.800, 172.580], ["M9", 28.800, 177.913], ["M9", 93.600, 167.247], ["M9", 93.600, 172.580], ["M9", 93.600, 177.913], ["M9", 136.800, 167.247], ["M9", 136.800, 172.580], ["M9", 136.800, 177.913], ["M9", 180.000, 167.247], ["M9", 180.000, 172.580], ["M9", 180.000, 177.913], ["M9", 244.800, 167.247], ["M9", 244.800, 172.580], ["M9", 244.800, 177.913], ["M9", 288.000, 167.247], ["M9", 288.000, 172.580], ["M9", 288.000, 177.913], ["M9", 331.200, 167.247], ["M9", 331.200, 172.580], ["M9", 331.200, 177.913], ["M9", 7.200, 217.247], ["M9", 7.200, 222.580], ["M9", 7.200, 227.913], ["M9", 72.000, 217.247], ["M9", 72.000, 222.580], ["M9", 72.000, 227.913], ["M9", 115.200, 217.247], ["M9", 115.200, 222.580], ["M9", 115.200, 227.913], ["M9", 158.400, 217.247], ["M9", 158.400, 222.580], ["M9", 158.400, 227.913], ["M9", 223.200, 217.247], ["M9", 223.200, 222.580], ["M9", 223.200, 227.913], ["M9", 266.400, 217.247], ["M9", 266.400, 222.580], ["M9", 266.400, 227.913], ["M9", 309.600, 217.247], ["M9", 309.600, 222.580], ["M9", 309.600, 227.913], ["M9", 352.800, 217.247], ["M9", 352.800, 222.580], ["M9", 352.800, 227.913]]
sources.VSS = [["M9", 47.200, 17.247], ["M9", 47.200, 22.580], ["M9", 47.200, 27.913], ["M9", 90.400, 17.247], ["M9", 90.400, 22.580], ["M9", 90.400, 27.913], ["M9", 133.600, 17.247], ["M9", 133.600, 22.580], ["M9", 133.600, 27.913], ["M9", 198.400, 17.247], ["M9", 198.400, 22.580], ["M9", 198.400, 27.913], ["M9", 241.600, 17.247], ["M9", 241.600, 22.580], ["M9", 241.600, 27.913], ["M9", 284.800, 17.247], ["M9", 284.800, 22.580], ["M9", 284.800, 27.913], ["M9", 328.000, 17.247], ["M9", 328.000, 22.580], ["M9", 328.000, 27.913], ["M9", 4.000, 67.247], ["M9", 4.000, 72.580], ["M9", 4.000, 77.913], ["M9", 68.800, 67.247], ["M9", 68.800, 72.580], ["M9", 68.800, 77.913], ["M9", 112.000, 67.247], ["M9", 112.000, 72.580], ["M9", 112.000, 77.913], ["M9", 155.200, 67.247], ["M9", 155.200, 72.580], ["M9", 155.200, 77.913], ["M9", 220.000, 67.247], ["M9", 220.000, 72.580], ["M9", 220.000, 77.913], ["M9", 263.200, 67.247], ["M9", 263.200, 72.580], ["M9", 263.200, 77.913], ["M9", 306.400, 67.247], ["M9", 306.400, 72.580], ["M9", 306.400, 77.913], ["M9", 371.200, 67.247], ["M9", 371.200, 72.580], ["M9", 371.200, 77.913], ["M9", 47.200, 117.247], ["M9", 47.200, 122.580], ["M9", 47.200, 127.913], ["M9", 90.400, 117.247], ["M9", 90.400, 122.580], ["M9", 90.400, 127.913], ["M9", 133.600, 117.247], ["M9", 133.600, 122.580], ["M9", 133.600, 127.913], ["M9", 198.400, 117.247], ["M9", 198.400, 122.580], ["M9", 198.400, 127.913], ["M9", 241.600, 117.247], ["M9", 241.600, 122.580], ["M9", 241.600, 127.913], ["M9", 284.800, 117.247], ["M9", 284.800, 122.580], ["M9", 284.800, 127.913], ["M9", 328.000, 117.247], ["M9", 328.000, 122.580], ["M9", 328.000, 127.913], ["M9", 4.000, 167.247], ["M9", 4.000, 172.580], ["M9", 4.000, 177.913], ["M9", 68.800, 167.247], ["M9", 68.800, 172.580], ["M9", 68.800, 177.913], ["M9", 112.000, 167.247], ["M9", 112.000, 172.580], ["M9", 112.000, 177.913], ["M9", 155.200, 167.247], ["M9", 155.200, 172.580], ["M9", 155.200, 177.913], ["M9", 220.000, 167.247], ["M9", 220.000, 172.580], ["M9", 220.000, 177.913], ["M9", 263.200, 167.247], ["M9", 263.200, 172.580], ["M9", 263.200, 177.913], ["M9", 306.400, 167.247], ["M9", 306.400, 172.580], ["M9", 306.400, 177.913], ["M9", 371.200, 167.247], ["M9", 371.200, 172.580], ["M9", 371.200, 177.913], ["M9", 47.200, 217.247], ["M9", 47.200, 222.580], ["M9", 47.200, 227.913], ["M9", 90.400, 217.247], ["M9", 90.400, 222.580], ["M9", 90.400, 227.913], ["M9", 133.600, 217.247], ["M9", 133.600, 222.580], ["M9", 133.600, 227.913], ["M9", 198.400, 217.247], ["M9", 198.400, 222.580], ["M9", 198.400, 227.913], ["M9", 241.600, 217.247], ["M9", 241.600, 222.580], ["M9", 241.600, 227.913], ["M9", 284.800, 217.247], ["M9", 284.800, 222.580], ["M9", 284.800, 227.913], ["M9", 328.000, 217.247], ["M9", 328.000, 222.580], ["M9", 328.000, 227.913]]
