# Bump array written by flow/imlay_frr/bumps.tcl from 2_5_grid.odb
[power]
sources.VDD = [
  ["M9", 9.080, 3.847],
  ["M9", 9.080, 9.180],
  ["M9", 9.080, 14.513],
  ["M9", 9.080, 36.247],
  ["M9", 9.080, 41.580],
  ["M9", 9.080, 46.913],
  ["M9", 9.080, 68.647],
  ["M9", 9.080, 73.980],
  ["M9", 9.080, 79.313],
  ["M9", 9.080, 101.047],
  ["M9", 9.080, 106.380],
  ["M9", 9.080, 111.713],
  ["M9", 9.080, 133.447],
  ["M9", 9.080, 138.780],
  ["M9", 9.080, 144.113],
  ["M9", 9.080, 165.847],
  ["M9", 9.080, 171.180],
  ["M9", 9.080, 176.513],
  ["M9", 9.080, 198.247],
  ["M9", 9.080, 203.580],
  ["M9", 9.080, 208.913],
  ["M9", 9.080, 230.647],
  ["M9", 9.080, 235.980],
  ["M9", 9.080, 241.313],
  ["M9", 41.480, 3.847],
  ["M9", 41.480, 9.180],
  ["M9", 41.480, 14.513],
  ["M9", 41.480, 36.247],
  ["M9", 41.480, 41.580],
  ["M9", 41.480, 46.913],
  ["M9", 41.480, 68.647],
  ["M9", 41.480, 73.980],
  ["M9", 41.480, 79.313],
  ["M9", 41.480, 101.047],
  ["M9", 41.480, 106.380],
  ["M9", 41.480, 111.713],
  ["M9", 41.480, 133.447],
  ["M9", 41.480, 138.780],
  ["M9", 41.480, 144.113],
  ["M9", 41.480, 165.847],
  ["M9", 41.480, 171.180],
  ["M9", 41.480, 176.513],
  ["M9", 41.480, 198.247],
  ["M9", 41.480, 203.580],
  ["M9", 41.480, 208.913],
  ["M9", 41.480, 230.647],
  ["M9", 41.480, 235.980],
  ["M9", 41.480, 241.313],
  ["M9", 73.880, 3.847],
  ["M9", 73.880, 9.180],
  ["M9", 73.880, 14.513],
  ["M9", 73.880, 36.247],
  ["M9", 73.880, 41.580],
  ["M9", 73.880, 46.913],
  ["M9", 73.880, 68.647],
  ["M9", 73.880, 73.980],
  ["M9", 73.880, 79.313],
  ["M9", 73.880, 101.047],
  ["M9", 73.880, 106.380],
  ["M9", 73.880, 111.713],
  ["M9", 73.880, 133.447],
  ["M9", 73.880, 138.780],
  ["M9", 73.880, 144.113],
  ["M9", 73.880, 165.847],
  ["M9", 73.880, 171.180],
  ["M9", 73.880, 176.513],
  ["M9", 73.880, 198.247],
  ["M9", 73.880, 203.580],
  ["M9", 73.880, 208.913],
  ["M9", 73.880, 230.647],
  ["M9", 73.880, 235.980],
  ["M9", 73.880, 241.313],
  ["M9", 106.280, 3.847],
  ["M9", 106.280, 9.180],
  ["M9", 106.280, 14.513],
  ["M9", 106.280, 36.247],
  ["M9", 106.280, 41.580],
  ["M9", 106.280, 46.913],
  ["M9", 106.280, 68.647],
  ["M9", 106.280, 73.980],
  ["M9", 106.280, 79.313],
  ["M9", 106.280, 101.047],
  ["M9", 106.280, 106.380],
  ["M9", 106.280, 111.713],
  ["M9", 106.280, 133.447],
  ["M9", 106.280, 138.780],
  ["M9", 106.280, 144.113],
  ["M9", 106.280, 165.847],
  ["M9", 106.280, 171.180],
  ["M9", 106.280, 176.513],
  ["M9", 138.680, 3.847],
  ["M9", 138.680, 9.180],
  ["M9", 138.680, 14.513],
  ["M9", 138.680, 36.247],
  ["M9", 138.680, 41.580],
  ["M9", 138.680, 46.913],
  ["M9", 138.680, 68.647],
  ["M9", 138.680, 73.980],
  ["M9", 138.680, 79.313],
  ["M9", 138.680, 101.047],
  ["M9", 138.680, 106.380],
  ["M9", 138.680, 111.713],
  ["M9", 138.680, 133.447],
  ["M9", 138.680, 138.780],
  ["M9", 138.680, 144.113],
  ["M9", 138.680, 165.847],
  ["M9", 138.680, 171.180],
  ["M9", 138.680, 176.513],
  ["M9", 171.080, 3.847],
  ["M9", 171.080, 9.180],
  ["M9", 171.080, 14.513],
  ["M9", 171.080, 36.247],
  ["M9", 171.080, 41.580],
  ["M9", 171.080, 46.913],
  ["M9", 171.080, 68.647],
  ["M9", 171.080, 73.980],
  ["M9", 171.080, 79.313],
  ["M9", 171.080, 101.047],
  ["M9", 171.080, 106.380],
  ["M9", 171.080, 111.713],
  ["M9", 171.080, 133.447],
  ["M9", 171.080, 138.780],
  ["M9", 171.080, 144.113],
  ["M9", 171.080, 165.847],
  ["M9", 171.080, 171.180],
  ["M9", 171.080, 176.513],
  ["M9", 203.480, 3.847],
  ["M9", 203.480, 9.180],
  ["M9", 203.480, 14.513],
  ["M9", 203.480, 36.247],
  ["M9", 203.480, 41.580],
  ["M9", 203.480, 46.913],
  ["M9", 203.480, 68.647],
  ["M9", 203.480, 73.980],
  ["M9", 203.480, 79.313],
  ["M9", 203.480, 101.047],
  ["M9", 203.480, 106.380],
  ["M9", 203.480, 111.713],
  ["M9", 203.480, 133.447],
  ["M9", 203.480, 138.780],
  ["M9", 203.480, 144.113],
  ["M9", 203.480, 165.847],
  ["M9", 203.480, 171.180],
  ["M9", 203.480, 176.513],
  ["M9", 235.880, 3.847],
  ["M9", 235.880, 9.180],
  ["M9", 235.880, 14.513],
  ["M9", 235.880, 36.247],
  ["M9", 235.880, 41.580],
  ["M9", 235.880, 46.913],
  ["M9", 235.880, 68.647],
  ["M9", 235.880, 73.980],
  ["M9", 235.880, 79.313],
  ["M9", 235.880, 101.047],
  ["M9", 235.880, 106.380],
  ["M9", 235.880, 111.713],
  ["M9", 235.880, 133.447],
  ["M9", 235.880, 138.780],
  ["M9", 235.880, 144.113],
  ["M9", 235.880, 165.847],
  ["M9", 235.880, 171.180],
  ["M9", 235.880, 176.513],
  ["M9", 268.280, 3.847],
  ["M9", 268.280, 9.180],
  ["M9", 268.280, 14.513],
  ["M9", 268.280, 36.247],
  ["M9", 268.280, 41.580],
  ["M9", 268.280, 46.913],
  ["M9", 268.280, 68.647],
  ["M9", 268.280, 73.980],
  ["M9", 268.280, 79.313],
  ["M9", 268.280, 101.047],
  ["M9", 268.280, 106.380],
  ["M9", 268.280, 111.713],
  ["M9", 268.280, 133.447],
  ["M9", 268.280, 138.780],
  ["M9", 268.280, 144.113],
  ["M9", 268.280, 165.847],
  ["M9", 268.280, 171.180],
  ["M9", 268.280, 176.513],
  ["M9", 300.680, 3.847],
  ["M9", 300.680, 9.180],
  ["M9", 300.680, 14.513],
  ["M9", 300.680, 36.247],
  ["M9", 300.680, 41.580],
  ["M9", 300.680, 46.913],
  ["M9", 300.680, 68.647],
  ["M9", 300.680, 73.980],
  ["M9", 300.680, 79.313],
  ["M9", 300.680, 101.047],
  ["M9", 300.680, 106.380],
  ["M9", 300.680, 111.713],
  ["M9", 300.680, 133.447],
  ["M9", 300.680, 138.780],
  ["M9", 300.680, 144.113],
  ["M9", 300.680, 165.847],
  ["M9", 300.680, 171.180],
  ["M9", 300.680, 176.513],
  ["M9", 333.080, 3.847],
  ["M9", 333.080, 9.180],
  ["M9", 333.080, 14.513],
  ["M9", 333.080, 36.247],
  ["M9", 333.080, 41.580],
  ["M9", 333.080, 46.913],
  ["M9", 333.080, 68.647],
  ["M9", 333.080, 73.980],
  ["M9", 333.080, 79.313],
  ["M9", 333.080, 101.047],
  ["M9", 333.080, 106.380],
  ["M9", 333.080, 111.713],
  ["M9", 333.080, 133.447],
  ["M9", 333.080, 138.780],
  ["M9", 333.080, 144.113],
  ["M9", 333.080, 165.847],
  ["M9", 333.080, 171.180],
  ["M9", 333.080, 176.513],
  ["M9", 365.480, 3.847],
  ["M9", 365.480, 9.180],
  ["M9", 365.480, 14.513],
  ["M9", 365.480, 36.247],
  ["M9", 365.480, 41.580],
  ["M9", 365.480, 46.913],
  ["M9", 365.480, 68.647],
  ["M9", 365.480, 73.980],
  ["M9", 365.480, 79.313],
  ["M9", 365.480, 101.047],
  ["M9", 365.480, 106.380],
  ["M9", 365.480, 111.713],
  ["M9", 365.480, 133.447],
  ["M9", 365.480, 138.780],
  ["M9", 365.480, 144.113],
  ["M9", 365.480, 165.847],
  ["M9", 365.480, 171.180],
  ["M9", 365.480, 176.513],
]
sources.VSS = [
  ["M9", 25.280, 20.047],
  ["M9", 25.280, 25.380],
  ["M9", 25.280, 30.713],
  ["M9", 25.280, 52.447],
  ["M9", 25.280, 57.780],
  ["M9", 25.280, 63.113],
  ["M9", 25.280, 84.847],
  ["M9", 25.280, 90.180],
  ["M9", 25.280, 95.513],
  ["M9", 25.280, 117.247],
  ["M9", 25.280, 122.580],
  ["M9", 25.280, 127.913],
  ["M9", 25.280, 149.647],
  ["M9", 25.280, 154.980],
  ["M9", 25.280, 160.313],
  ["M9", 25.280, 182.047],
  ["M9", 25.280, 187.380],
  ["M9", 25.280, 192.713],
  ["M9", 25.280, 214.447],
  ["M9", 25.280, 219.780],
  ["M9", 25.280, 225.113],
  ["M9", 25.280, 246.847],
  ["M9", 25.280, 252.180],
  ["M9", 25.280, 257.513],
  ["M9", 57.680, 20.047],
  ["M9", 57.680, 25.380],
  ["M9", 57.680, 30.713],
  ["M9", 57.680, 52.447],
  ["M9", 57.680, 57.780],
  ["M9", 57.680, 63.113],
  ["M9", 57.680, 84.847],
  ["M9", 57.680, 90.180],
  ["M9", 57.680, 95.513],
  ["M9", 57.680, 117.247],
  ["M9", 57.680, 122.580],
  ["M9", 57.680, 127.913],
  ["M9", 57.680, 149.647],
  ["M9", 57.680, 154.980],
  ["M9", 57.680, 160.313],
  ["M9", 57.680, 182.047],
  ["M9", 57.680, 187.380],
  ["M9", 57.680, 192.713],
  ["M9", 57.680, 214.447],
  ["M9", 57.680, 219.780],
  ["M9", 57.680, 225.113],
  ["M9", 57.680, 246.847],
  ["M9", 57.680, 252.180],
  ["M9", 57.680, 257.513],
  ["M9", 90.080, 20.047],
  ["M9", 90.080, 25.380],
  ["M9", 90.080, 30.713],
  ["M9", 90.080, 52.447],
  ["M9", 90.080, 57.780],
  ["M9", 90.080, 63.113],
  ["M9", 90.080, 84.847],
  ["M9", 90.080, 90.180],
  ["M9", 90.080, 95.513],
  ["M9", 90.080, 117.247],
  ["M9", 90.080, 122.580],
  ["M9", 90.080, 127.913],
  ["M9", 90.080, 149.647],
  ["M9", 90.080, 154.980],
  ["M9", 90.080, 160.313],
  ["M9", 90.080, 182.047],
  ["M9", 90.080, 187.380],
  ["M9", 90.080, 192.713],
  ["M9", 90.080, 214.447],
  ["M9", 90.080, 219.780],
  ["M9", 90.080, 225.113],
  ["M9", 90.080, 246.847],
  ["M9", 90.080, 252.180],
  ["M9", 90.080, 257.513],
  ["M9", 122.480, 20.047],
  ["M9", 122.480, 25.380],
  ["M9", 122.480, 30.713],
  ["M9", 122.480, 52.447],
  ["M9", 122.480, 57.780],
  ["M9", 122.480, 63.113],
  ["M9", 122.480, 84.847],
  ["M9", 122.480, 90.180],
  ["M9", 122.480, 95.513],
  ["M9", 122.480, 117.247],
  ["M9", 122.480, 122.580],
  ["M9", 122.480, 127.913],
  ["M9", 122.480, 149.647],
  ["M9", 122.480, 154.980],
  ["M9", 122.480, 160.313],
  ["M9", 122.480, 182.047],
  ["M9", 122.480, 187.380],
  ["M9", 122.480, 192.713],
  ["M9", 154.880, 20.047],
  ["M9", 154.880, 25.380],
  ["M9", 154.880, 30.713],
  ["M9", 154.880, 52.447],
  ["M9", 154.880, 57.780],
  ["M9", 154.880, 63.113],
  ["M9", 154.880, 84.847],
  ["M9", 154.880, 90.180],
  ["M9", 154.880, 95.513],
  ["M9", 154.880, 117.247],
  ["M9", 154.880, 122.580],
  ["M9", 154.880, 127.913],
  ["M9", 154.880, 149.647],
  ["M9", 154.880, 154.980],
  ["M9", 154.880, 160.313],
  ["M9", 154.880, 182.047],
  ["M9", 154.880, 187.380],
  ["M9", 154.880, 192.713],
  ["M9", 187.280, 20.047],
  ["M9", 187.280, 25.380],
  ["M9", 187.280, 30.713],
  ["M9", 187.280, 52.447],
  ["M9", 187.280, 57.780],
  ["M9", 187.280, 63.113],
  ["M9", 187.280, 84.847],
  ["M9", 187.280, 90.180],
  ["M9", 187.280, 95.513],
  ["M9", 187.280, 117.247],
  ["M9", 187.280, 122.580],
  ["M9", 187.280, 127.913],
  ["M9", 187.280, 149.647],
  ["M9", 187.280, 154.980],
  ["M9", 187.280, 160.313],
  ["M9", 187.280, 182.047],
  ["M9", 187.280, 187.380],
  ["M9", 187.280, 192.713],
  ["M9", 219.680, 20.047],
  ["M9", 219.680, 25.380],
  ["M9", 219.680, 30.713],
  ["M9", 219.680, 52.447],
  ["M9", 219.680, 57.780],
  ["M9", 219.680, 63.113],
  ["M9", 219.680, 84.847],
  ["M9", 219.680, 90.180],
  ["M9", 219.680, 95.513],
  ["M9", 219.680, 117.247],
  ["M9", 219.680, 122.580],
  ["M9", 219.680, 127.913],
  ["M9", 219.680, 149.647],
  ["M9", 219.680, 154.980],
  ["M9", 219.680, 160.313],
  ["M9", 219.680, 182.047],
  ["M9", 219.680, 187.380],
  ["M9", 219.680, 192.713],
  ["M9", 252.080, 20.047],
  ["M9", 252.080, 25.380],
  ["M9", 252.080, 30.713],
  ["M9", 252.080, 52.447],
  ["M9", 252.080, 57.780],
  ["M9", 252.080, 63.113],
  ["M9", 252.080, 84.847],
  ["M9", 252.080, 90.180],
  ["M9", 252.080, 95.513],
  ["M9", 252.080, 117.247],
  ["M9", 252.080, 122.580],
  ["M9", 252.080, 127.913],
  ["M9", 252.080, 149.647],
  ["M9", 252.080, 154.980],
  ["M9", 252.080, 160.313],
  ["M9", 252.080, 182.047],
  ["M9", 252.080, 187.380],
  ["M9", 252.080, 192.713],
  ["M9", 284.480, 20.047],
  ["M9", 284.480, 25.380],
  ["M9", 284.480, 30.713],
  ["M9", 284.480, 52.447],
  ["M9", 284.480, 57.780],
  ["M9", 284.480, 63.113],
  ["M9", 284.480, 84.847],
  ["M9", 284.480, 90.180],
  ["M9", 284.480, 95.513],
  ["M9", 284.480, 117.247],
  ["M9", 284.480, 122.580],
  ["M9", 284.480, 127.913],
  ["M9", 284.480, 149.647],
  ["M9", 284.480, 154.980],
  ["M9", 284.480, 160.313],
  ["M9", 284.480, 182.047],
  ["M9", 284.480, 187.380],
  ["M9", 284.480, 192.713],
  ["M9", 316.880, 20.047],
  ["M9", 316.880, 25.380],
  ["M9", 316.880, 30.713],
  ["M9", 316.880, 52.447],
  ["M9", 316.880, 57.780],
  ["M9", 316.880, 63.113],
  ["M9", 316.880, 84.847],
  ["M9", 316.880, 90.180],
  ["M9", 316.880, 95.513],
  ["M9", 316.880, 117.247],
  ["M9", 316.880, 122.580],
  ["M9", 316.880, 127.913],
  ["M9", 316.880, 149.647],
  ["M9", 316.880, 154.980],
  ["M9", 316.880, 160.313],
  ["M9", 316.880, 182.047],
  ["M9", 316.880, 187.380],
  ["M9", 316.880, 192.713],
  ["M9", 349.280, 20.047],
  ["M9", 349.280, 25.380],
  ["M9", 349.280, 30.713],
  ["M9", 349.280, 52.447],
  ["M9", 349.280, 57.780],
  ["M9", 349.280, 63.113],
  ["M9", 349.280, 84.847],
  ["M9", 349.280, 90.180],
  ["M9", 349.280, 95.513],
  ["M9", 349.280, 117.247],
  ["M9", 349.280, 122.580],
  ["M9", 349.280, 127.913],
  ["M9", 349.280, 149.647],
  ["M9", 349.280, 154.980],
  ["M9", 349.280, 160.313],
  ["M9", 349.280, 182.047],
  ["M9", 349.280, 187.380],
  ["M9", 349.280, 192.713],
  ["M9", 381.680, 20.047],
  ["M9", 381.680, 25.380],
  ["M9", 381.680, 30.713],
  ["M9", 381.680, 52.447],
  ["M9", 381.680, 57.780],
  ["M9", 381.680, 63.113],
  ["M9", 381.680, 84.847],
  ["M9", 381.680, 90.180],
  ["M9", 381.680, 95.513],
  ["M9", 381.680, 117.247],
  ["M9", 381.680, 122.580],
  ["M9", 381.680, 127.913],
  ["M9", 381.680, 149.647],
  ["M9", 381.680, 154.980],
  ["M9", 381.680, 160.313],
  ["M9", 381.680, 182.047],
  ["M9", 381.680, 187.380],
  ["M9", 381.680, 192.713],
]
