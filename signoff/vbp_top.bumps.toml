[power]
# written by flow/bumps.py from the top's grid: 38 VDD and 37 VSS bumps on a 50 um grid, 16 um pads
sources.VDD = [["M9", 20.000, 17.247], ["M9", 20.000, 22.580], ["M9", 20.000, 27.913], ["M9", 12.800, 17.247], ["M9", 12.800, 22.580], ["M9", 12.800, 27.913], ["M9", 5.600, 17.247], ["M9", 5.600, 22.580], ["M9", 5.600, 27.913], ["M9", 70.400, 17.247], ["M9", 70.400, 22.580], ["M9", 70.400, 27.913], ["M9", 63.200, 17.247], ["M9", 63.200, 22.580], ["M9", 63.200, 27.913], ["M9", 56.000, 17.247], ["M9", 56.000, 22.580], ["M9", 56.000, 27.913], ["M9", 120.800, 17.247], ["M9", 120.800, 22.580], ["M9", 120.800, 27.913], ["M9", 113.600, 17.247], ["M9", 113.600, 22.580], ["M9", 113.600, 27.913], ["M9", 106.400, 17.247], ["M9", 106.400, 22.580], ["M9", 106.400, 27.913], ["M9", 171.200, 17.247], ["M9", 171.200, 22.580], ["M9", 171.200, 27.913], ["M9", 164.000, 17.247], ["M9", 164.000, 22.580], ["M9", 164.000, 27.913], ["M9", 156.800, 17.247], ["M9", 156.800, 22.580], ["M9", 156.800, 27.913], ["M9", 221.600, 17.247], ["M9", 221.600, 22.580], ["M9", 221.600, 27.913], ["M9", 214.400, 17.247], ["M9", 214.400, 22.580], ["M9", 214.400, 27.913], ["M9", 207.200, 17.247], ["M9", 207.200, 22.580], ["M9", 207.200, 27.913], ["M9", 272.000, 17.247], ["M9", 272.000, 22.580], ["M9", 272.000, 27.913], ["M9", 264.800, 17.247], ["M9", 264.800, 22.580], ["M9", 264.800, 27.913], ["M9", 257.600, 17.247], ["M9", 257.600, 22.580], ["M9", 257.600, 27.913], ["M9", 322.400, 17.247], ["M9", 322.400, 22.580], ["M9", 322.400, 27.913], ["M9", 315.200, 17.247], ["M9", 315.200, 22.580], ["M9", 315.200, 27.913], ["M9", 308.000, 17.247], ["M9", 308.000, 22.580], ["M9", 308.000, 27.913], ["M9", 372.800, 17.247], ["M9", 372.800, 22.580], ["M9", 372.800, 27.913], ["M9", 365.600, 17.247], ["M9", 365.600, 22.580], ["M9", 365.600, 27.913], ["M9", 358.400, 17.247], ["M9", 358.400, 22.580], ["M9", 358.400, 27.913], ["M9", 41.600, 67.247], ["M9", 41.600, 72.580], ["M9", 41.600, 77.913], ["M9", 34.400, 67.247], ["M9", 34.400, 72.580], ["M9", 34.400, 77.913], ["M9", 27.200, 67.247], ["M9", 27.200, 72.580], ["M9", 27.200, 77.913], ["M9", 92.000, 67.247], ["M9", 92.000, 72.580], ["M9", 92.000, 77.913], ["M9", 84.800, 67.247], ["M9", 84.800, 72.580], ["M9", 84.800, 77.913], ["M9", 77.600, 67.247], ["M9", 77.600, 72.580], ["M9", 77.600, 77.913], ["M9", 142.400, 67.247], ["M9", 142.400, 72.580], ["M9", 142.400, 77.913], ["M9", 135.200, 67.247], ["M9", 135.200, 72.580], ["M9", 135.200, 77.913], ["M9", 128.000, 67.247], ["M9", 128.000, 72.580], ["M9", 128.000, 77.913], ["M9", 192.800, 67.247], ["M9", 192.800, 72.580], ["M9", 192.800, 77.913], ["M9", 185.600, 67.247], ["M9", 185.600, 72.580], ["M9", 185.600, 77.913], ["M9", 178.400, 67.247], ["M9", 178.400, 72.580], ["M9", 178.400, 77.913], ["M9", 243.200, 67.247], ["M9", 243.200, 72.580], ["M9", 243.200, 77.913], ["M9", 236.000, 67.247], ["M9", 236.000, 72.580], ["M9", 236.000, 77.913], ["M9", 228.800, 67.247], ["M9", 228.800, 72.580], ["M9", 228.800, 77.913], ["M9", 293.600, 67.247], ["M9", 293.600, 72.580], ["M9", 293.600, 77.913], ["M9", 286.400, 67.247], ["M9", 286.400, 72.580], ["M9", 286.400, 77.913], ["M9", 279.200, 67.247], ["M9", 279.200, 72.580], ["M9", 279.200, 77.913], ["M9", 344.000, 67.247], ["M9", 344.000, 72.580], ["M9", 344.000, 77.913], ["M9", 336.800, 67.247], ["M9", 336.800, 72.580], ["M9", 336.800, 77.913], ["M9", 329.600, 67.247], ["M9", 329.600, 72.580], ["M9", 329.600, 77.913], ["M9", 20.000, 117.247], ["M9", 20.000, 122.580], ["M9", 20.000, 127.913], ["M9", 12.800, 117.247], ["M9", 12.800, 122.580], ["M9", 12.800, 127.913], ["M9", 5.600, 117.247], ["M9", 5.600, 122.580], ["M9", 5.600, 127.913], ["M9", 70.400, 117.247], ["M9", 70.400, 122.580], ["M9", 70.400, 127.913], ["M9", 63.200, 117.247], ["M9", 63.200, 122.580], ["M9", 63.200, 127.913], ["M9", 56.000, 117.247], ["M9", 56.000, 122.580], ["M9", 56.000, 127.913], ["M9", 120.800, 117.247], ["M9", 120.800, 122.580], ["M9", 120.800, 127.913], ["M9", 113.600, 117.247], ["M9", 113.600, 122.580], ["M9", 113.600, 127.913], ["M9", 106.400, 117.247], ["M9", 106.400, 122.580], ["M9", 106.400, 127.913], ["M9", 171.200, 117.247], ["M9", 171.200, 122.580], ["M9", 171.200, 127.913], ["M9", 164.000, 117.247], ["M9", 164.000, 122.580], ["M9", 164.000, 127.913], ["M9", 156.800, 117.247], ["M9", 156.800, 122.580], ["M9", 156.800, 127.913], ["M9", 221.600, 117.247], ["M9", 221.600, 122.580], ["M9", 221.600, 127.913], ["M9", 214.400, 117.247], ["M9", 214.400, 122.580], ["M9", 214.400, 127.913], ["M9", 207.200, 117.247], ["M9", 207.200, 122.580], ["M9", 207.200, 127.913], ["M9", 272.000, 117.247], ["M9", 272.000, 122.580], ["M9", 272.000, 127.913], ["M9", 264.800, 117.247], ["M9", 264.800, 122.580], ["M9", 264.800, 127.913], ["M9", 257.600, 117.247], ["M9", 257.600, 122.580], ["M9", 257.600, 127.913], ["M9", 322.400, 117.247], ["M9", 322.400, 122.580], ["M9", 322.400, 127.913], ["M9", 315.200, 117.247], ["M9", 315.200, 122.580], ["M9", 315.200, 127.913], ["M9", 308.000, 117.247], ["M9", 308.000, 122.580], ["M9", 308.000, 127.913], ["M9", 372.800, 117.247], ["M9", 372.800, 122.580], ["M9", 372.800, 127.913], ["M9", 365.600, 117.247], ["M9", 365.600, 122.580], ["M9", 365.600, 127.913], ["M9", 358.400, 117.247], ["M9", 358.400, 122.580], ["M9", 358.400, 127.913], ["M9", 41.600, 167.247], ["M9", 41.600, 172.580], ["M9", 41.600, 177.913], ["M9", 34.400, 167.247], ["M9", 34.400, 172.580], ["M9", 34.400, 177.913], ["M9", 27.200, 167.247], ["M9", 27.200, 172.580], ["M9", 27.200, 177.913], ["M9", 92.000, 167.247], ["M9", 92.000, 172.580], ["M9", 92.000, 177.913], ["M9", 84.800, 167.247], ["M9", 84.800, 172.580], ["M9", 84.800, 177.913], ["M9", 77.600, 167.247], ["M9", 77.600, 172.580], ["M9", 77.600, 177.913], ["M9", 142.400, 167.247], ["M9", 142.400, 172.580], ["M9", 142.400, 177.913], ["M9", 135.200, 167.247], ["M9", 135.200, 172.580], ["M9", 135.200, 177.913], ["M9", 128.000, 167.247], ["M9", 128.000, 172.580], ["M9", 128.000, 177.913], ["M9", 192.800, 167.247], ["M9", 192.800, 172.580], ["M9", 192.800, 177.913], ["M9", 185.600, 167.247], ["M9", 185.600, 172.580], ["M9", 185.600, 177.913], ["M9", 178.400, 167.247], ["M9", 178.400, 172.580], ["M9", 178.400, 177.913], ["M9", 243.200, 167.247], ["M9", 243.200, 172.580], ["M9", 243.200, 177.913], ["M9", 236.000, 167.247], ["M9", 236.000, 172.580], ["M9", 236.000, 177.913], ["M9", 228.800, 167.247], ["M9", 228.800, 172.580], ["M9", 228.800, 177.913], ["M9", 293.600, 167.247], ["M9", 293.600, 172.580], ["M9", 293.600, 177.913], ["M9", 286.400, 167.247], ["M9", 286.400, 172.580], ["M9", 286.400, 177.913], ["M9", 279.200, 167.247], ["M9", 279.200, 172.580], ["M9", 279.200, 177.913], ["M9", 344.000, 167.247], ["M9", 344.000, 172.580], ["M9", 344.000, 177.913], ["M9", 336.800, 167.247], ["M9", 336.800, 172.580], ["M9", 336.800, 177.913], ["M9", 329.600, 167.247], ["M9", 329.600, 172.580], ["M9", 329.600, 177.913], ["M9", 20.000, 217.247], ["M9", 20.000, 222.580], ["M9", 20.000, 227.913], ["M9", 12.800, 217.247], ["M9", 12.800, 222.580], ["M9", 12.800, 227.913], ["M9", 5.600, 217.247], ["M9", 5.600, 222.580], ["M9", 5.600, 227.913], ["M9", 70.400, 217.247], ["M9", 70.400, 222.580], ["M9", 70.400, 227.913], ["M9", 63.200, 217.247], ["M9", 63.200, 222.580], ["M9", 63.200, 227.913], ["M9", 56.000, 217.247], ["M9", 56.000, 222.580], ["M9", 56.000, 227.913], ["M9", 120.800, 217.247], ["M9", 120.800, 222.580], ["M9", 120.800, 227.913], ["M9", 113.600, 217.247], ["M9", 113.600, 222.580], ["M9", 113.600, 227.913], ["M9", 106.400, 217.247], ["M9", 106.400, 222.580], ["M9", 106.400, 227.913], ["M9", 171.200, 217.247], ["M9", 171.200, 222.580], ["M9", 171.200, 227.913], ["M9", 164.000, 217.247], ["M9", 164.000, 222.580], ["M9", 164.000, 227.913], ["M9", 156.800, 217.247], ["M9", 156.800, 222.580], ["M9", 156.800, 227.913], ["M9", 221.600, 217.247], ["M9", 221.600, 222.580], ["M9", 221.600, 227.913], ["M9", 214.400, 217.247], ["M9", 214.400, 222.580], ["M9", 214.400, 227.913], ["M9", 207.200, 217.247], ["M9", 207.200, 222.580], ["M9", 207.200, 227.913], ["M9", 272.000, 217.247], ["M9", 272.000, 222.580], ["M9", 272.000, 227.913], ["M9", 264.800, 217.247], ["M9", 264.800, 222.580], ["M9", 264.800, 227.913], ["M9", 257.600, 217.247], ["M9", 257.600, 222.580], ["M9", 257.600, 227.913], ["M9", 322.400, 217.247], ["M9", 322.400, 222.580], ["M9", 322.400, 227.913], ["M9", 315.200, 217.247], ["M9", 315.200, 222.580], ["M9", 315.200, 227.913], ["M9", 308.000, 217.247], ["M9", 308.000, 222.580], ["M9", 308.000, 227.913], ["M9", 372.800, 217.247], ["M9", 372.800, 222.580], ["M9", 372.800, 227.913], ["M9", 365.600, 217.247], ["M9", 365.600, 222.580], ["M9", 365.600, 227.913], ["M9", 358.400, 217.247], ["M9", 358.400, 222.580], ["M9", 358.400, 227.913]]
sources.VSS = [["M9", 45.200, 17.247], ["M9", 45.200, 22.580], ["M9", 45.200, 27.913], ["M9", 38.000, 17.247], ["M9", 38.000, 22.580], ["M9", 38.000, 27.913], ["M9", 30.800, 17.247], ["M9", 30.800, 22.580], ["M9", 30.800, 27.913], ["M9", 95.600, 17.247], ["M9", 95.600, 22.580], ["M9", 95.600, 27.913], ["M9", 88.400, 17.247], ["M9", 88.400, 22.580], ["M9", 88.400, 27.913], ["M9", 81.200, 17.247], ["M9", 81.200, 22.580], ["M9", 81.200, 27.913], ["M9", 146.000, 17.247], ["M9", 146.000, 22.580], ["M9", 146.000, 27.913], ["M9", 138.800, 17.247], ["M9", 138.800, 22.580], ["M9", 138.800, 27.913], ["M9", 131.600, 17.247], ["M9", 131.600, 22.580], ["M9", 131.600, 27.913], ["M9", 196.400, 17.247], ["M9", 196.400, 22.580], ["M9", 196.400, 27.913], ["M9", 189.200, 17.247], ["M9", 189.200, 22.580], ["M9", 189.200, 27.913], ["M9", 182.000, 17.247], ["M9", 182.000, 22.580], ["M9", 182.000, 27.913], ["M9", 246.800, 17.247], ["M9", 246.800, 22.580], ["M9", 246.800, 27.913], ["M9", 239.600, 17.247], ["M9", 239.600, 22.580], ["M9", 239.600, 27.913], ["M9", 232.400, 17.247], ["M9", 232.400, 22.580], ["M9", 232.400, 27.913], ["M9", 297.200, 17.247], ["M9", 297.200, 22.580], ["M9", 297.200, 27.913], ["M9", 290.000, 17.247], ["M9", 290.000, 22.580], ["M9", 290.000, 27.913], ["M9", 282.800, 17.247], ["M9", 282.800, 22.580], ["M9", 282.800, 27.913], ["M9", 347.600, 17.247], ["M9", 347.600, 22.580], ["M9", 347.600, 27.913], ["M9", 340.400, 17.247], ["M9", 340.400, 22.580], ["M9", 340.400, 27.913], ["M9", 333.200, 17.247], ["M9", 333.200, 22.580], ["M9", 333.200, 27.913], ["M9", 23.600, 67.247], ["M9", 23.600, 72.580], ["M9", 23.600, 77.913], ["M9", 16.400, 67.247], ["M9", 16.400, 72.580], ["M9", 16.400, 77.913], ["M9", 9.200, 67.247], ["M9", 9.200, 72.580], ["M9", 9.200, 77.913], ["M9", 66.800, 67.247], ["M9", 66.800, 72.580], ["M9", 66.800, 77.913], ["M9", 59.600, 67.247], ["M9", 59.600, 72.580], ["M9", 59.600, 77.913], ["M9", 52.400, 67.247], ["M9", 52.400, 72.580], ["M9", 52.400, 77.913], ["M9", 117.200, 67.247], ["M9", 117.200, 72.580], ["M9", 117.200, 77.913], ["M9", 110.000, 67.247], ["M9", 110.000, 72.580], ["M9", 110.000, 77.913], ["M9", 102.800, 67.247], ["M9", 102.800, 72.580], ["M9", 102.800, 77.913], ["M9", 167.600, 67.247], ["M9", 167.600, 72.580], ["M9", 167.600, 77.913], ["M9", 160.400, 67.247], ["M9", 160.400, 72.580], ["M9", 160.400, 77.913], ["M9", 153.200, 67.247], ["M9", 153.200, 72.580], ["M9", 153.200, 77.913], ["M9", 218.000, 67.247], ["M9", 218.000, 72.580], ["M9", 218.000, 77.913], ["M9", 210.800, 67.247], ["M9", 210.800, 72.580], ["M9", 210.800, 77.913], ["M9", 203.600, 67.247], ["M9", 203.600, 72.580], ["M9", 203.600, 77.913], ["M9", 268.400, 67.247], ["M9", 268.400, 72.580], ["M9", 268.400, 77.913], ["M9", 261.200, 67.247], ["M9", 261.200, 72.580], ["M9", 261.200, 77.913], ["M9", 254.000, 67.247], ["M9", 254.000, 72.580], ["M9", 254.000, 77.913], ["M9", 318.800, 67.247], ["M9", 318.800, 72.580], ["M9", 318.800, 77.913], ["M9", 311.600, 67.247], ["M9", 311.600, 72.580], ["M9", 311.600, 77.913], ["M9", 304.400, 67.247], ["M9", 304.400, 72.580], ["M9", 304.400, 77.913], ["M9", 369.200, 67.247], ["M9", 369.200, 72.580], ["M9", 369.200, 77.913], ["M9", 362.000, 67.247], ["M9", 362.000, 72.580], ["M9", 362.000, 77.913], ["M9", 354.800, 67.247], ["M9", 354.800, 72.580], ["M9", 354.800, 77.913], ["M9", 45.200, 117.247], ["M9", 45.200, 122.580], ["M9", 45.200, 127.913], ["M9", 38.000, 117.247], ["M9", 38.000, 122.580], ["M9", 38.000, 127.913], ["M9", 30.800, 117.247], ["M9", 30.800, 122.580], ["M9", 30.800, 127.913], ["M9", 95.600, 117.247], ["M9", 95.600, 122.580], ["M9", 95.600, 127.913], ["M9", 88.400, 117.247], ["M9", 88.400, 122.580], ["M9", 88.400, 127.913], ["M9", 81.200, 117.247], ["M9", 81.200, 122.580], ["M9", 81.200, 127.913], ["M9", 146.000, 117.247], ["M9", 146.000, 122.580], ["M9", 146.000, 127.913], ["M9", 138.800, 117.247], ["M9", 138.800, 122.580], ["M9", 138.800, 127.913], ["M9", 131.600, 117.247], ["M9", 131.600, 122.580], ["M9", 131.600, 127.913], ["M9", 196.400, 117.247], ["M9", 196.400, 122.580], ["M9", 196.400, 127.913], ["M9", 189.200, 117.247], ["M9", 189.200, 122.580], ["M9", 189.200, 127.913], ["M9", 182.000, 117.247], ["M9", 182.000, 122.580], ["M9", 182.000, 127.913], ["M9", 246.800, 117.247], ["M9", 246.800, 122.580], ["M9", 246.800, 127.913], ["M9", 239.600, 117.247], ["M9", 239.600, 122.580], ["M9", 239.600, 127.913], ["M9", 232.400, 117.247], ["M9", 232.400, 122.580], ["M9", 232.400, 127.913], ["M9", 297.200, 117.247], ["M9", 297.200, 122.580], ["M9", 297.200, 127.913], ["M9", 290.000, 117.247], ["M9", 290.000, 122.580], ["M9", 290.000, 127.913], ["M9", 282.800, 117.247], ["M9", 282.800, 122.580], ["M9", 282.800, 127.913], ["M9", 347.600, 117.247], ["M9", 347.600, 122.580], ["M9", 347.600, 127.913], ["M9", 340.400, 117.247], ["M9", 340.400, 122.580], ["M9", 340.400, 127.913], ["M9", 333.200, 117.247], ["M9", 333.200, 122.580], ["M9", 333.200, 127.913], ["M9", 23.600, 167.247], ["M9", 23.600, 172.580], ["M9", 23.600, 177.913], ["M9", 16.400, 167.247], ["M9", 16.400, 172.580], ["M9", 16.400, 177.913], ["M9", 9.200, 167.247], ["M9", 9.200, 172.580], ["M9", 9.200, 177.913], ["M9", 66.800, 167.247], ["M9", 66.800, 172.580], ["M9", 66.800, 177.913], ["M9", 59.600, 167.247], ["M9", 59.600, 172.580], ["M9", 59.600, 177.913], ["M9", 52.400, 167.247], ["M9", 52.400, 172.580], ["M9", 52.400, 177.913], ["M9", 117.200, 167.247], ["M9", 117.200, 172.580], ["M9", 117.200, 177.913], ["M9", 110.000, 167.247], ["M9", 110.000, 172.580], ["M9", 110.000, 177.913], ["M9", 102.800, 167.247], ["M9", 102.800, 172.580], ["M9", 102.800, 177.913], ["M9", 167.600, 167.247], ["M9", 167.600, 172.580], ["M9", 167.600, 177.913], ["M9", 160.400, 167.247], ["M9", 160.400, 172.580], ["M9", 160.400, 177.913], ["M9", 153.200, 167.247], ["M9", 153.200, 172.580], ["M9", 153.200, 177.913], ["M9", 218.000, 167.247], ["M9", 218.000, 172.580], ["M9", 218.000, 177.913], ["M9", 210.800, 167.247], ["M9", 210.800, 172.580], ["M9", 210.800, 177.913], ["M9", 203.600, 167.247], ["M9", 203.600, 172.580], ["M9", 203.600, 177.913], ["M9", 268.400, 167.247], ["M9", 268.400, 172.580], ["M9", 268.400, 177.913], ["M9", 261.200, 167.247], ["M9", 261.200, 172.580], ["M9", 261.200, 177.913], ["M9", 254.000, 167.247], ["M9", 254.000, 172.580], ["M9", 254.000, 177.913], ["M9", 318.800, 167.247], ["M9", 318.800, 172.580], ["M9", 318.800, 177.913], ["M9", 311.600, 167.247], ["M9", 311.600, 172.580], ["M9", 311.600, 177.913], ["M9", 304.400, 167.247], ["M9", 304.400, 172.580], ["M9", 304.400, 177.913], ["M9", 369.200, 167.247], ["M9", 369.200, 172.580], ["M9", 369.200, 177.913], ["M9", 362.000, 167.247], ["M9", 362.000, 172.580], ["M9", 362.000, 177.913], ["M9", 354.800, 167.247], ["M9", 354.800, 172.580], ["M9", 354.800, 177.913], ["M9", 45.200, 217.247], ["M9", 45.200, 222.580], ["M9", 45.200, 227.913], ["M9", 38.000, 217.247], ["M9", 38.000, 222.580], ["M9", 38.000, 227.913], ["M9", 30.800, 217.247], ["M9", 30.800, 222.580], ["M9", 30.800, 227.913], ["M9", 95.600, 217.247], ["M9", 95.600, 222.580], ["M9", 95.600, 227.913], ["M9", 88.400, 217.247], ["M9", 88.400, 222.580], ["M9", 88.400, 227.913], ["M9", 81.200, 217.247], ["M9", 81.200, 222.580], ["M9", 81.200, 227.913], ["M9", 146.000, 217.247], ["M9", 146.000, 222.580], ["M9", 146.000, 227.913], ["M9", 138.800, 217.247], ["M9", 138.800, 222.580], ["M9", 138.800, 227.913], ["M9", 131.600, 217.247], ["M9", 131.600, 222.580], ["M9", 131.600, 227.913], ["M9", 196.400, 217.247], ["M9", 196.400, 222.580], ["M9", 196.400, 227.913], ["M9", 189.200, 217.247], ["M9", 189.200, 222.580], ["M9", 189.200, 227.913], ["M9", 182.000, 217.247], ["M9", 182.000, 222.580], ["M9", 182.000, 227.913], ["M9", 246.800, 217.247], ["M9", 246.800, 222.580], ["M9", 246.800, 227.913], ["M9", 239.600, 217.247], ["M9", 239.600, 222.580], ["M9", 239.600, 227.913], ["M9", 232.400, 217.247], ["M9", 232.400, 222.580], ["M9", 232.400, 227.913], ["M9", 297.200, 217.247], ["M9", 297.200, 222.580], ["M9", 297.200, 227.913], ["M9", 290.000, 217.247], ["M9", 290.000, 222.580], ["M9", 290.000, 227.913], ["M9", 282.800, 217.247], ["M9", 282.800, 222.580], ["M9", 282.800, 227.913], ["M9", 347.600, 217.247], ["M9", 347.600, 222.580], ["M9", 347.600, 227.913], ["M9", 340.400, 217.247], ["M9", 340.400, 222.580], ["M9", 340.400, 227.913], ["M9", 333.200, 217.247], ["M9", 333.200, 222.580], ["M9", 333.200, 227.913]]
