# Bump array written by flow/imlay_frr/bumps.tcl from 2_5_grid.odb
[power]
sources.VDD = [
  ["M9", 6.380, 3.847],
  ["M9", 6.380, 9.180],
  ["M9", 6.380, 14.513],
  ["M9", 11.780, 3.847],
  ["M9", 11.780, 9.180],
  ["M9", 11.780, 14.513],
  ["M9", 6.380, 36.247],
  ["M9", 6.380, 41.580],
  ["M9", 6.380, 46.913],
  ["M9", 11.780, 36.247],
  ["M9", 11.780, 41.580],
  ["M9", 11.780, 46.913],
  ["M9", 6.380, 68.647],
  ["M9", 6.380, 73.980],
  ["M9", 6.380, 79.313],
  ["M9", 11.780, 68.647],
  ["M9", 11.780, 73.980],
  ["M9", 11.780, 79.313],
  ["M9", 6.380, 101.047],
  ["M9", 6.380, 106.380],
  ["M9", 6.380, 111.713],
  ["M9", 11.780, 101.047],
  ["M9", 11.780, 106.380],
  ["M9", 11.780, 111.713],
  ["M9", 6.380, 133.447],
  ["M9", 6.380, 138.780],
  ["M9", 6.380, 144.113],
  ["M9", 11.780, 133.447],
  ["M9", 11.780, 138.780],
  ["M9", 11.780, 144.113],
  ["M9", 6.380, 165.847],
  ["M9", 6.380, 171.180],
  ["M9", 6.380, 176.513],
  ["M9", 11.780, 165.847],
  ["M9", 11.780, 171.180],
  ["M9", 11.780, 176.513],
  ["M9", 6.380, 198.247],
  ["M9", 6.380, 203.580],
  ["M9", 6.380, 208.913],
  ["M9", 11.780, 198.247],
  ["M9", 11.780, 203.580],
  ["M9", 11.780, 208.913],
  ["M9", 6.380, 230.647],
  ["M9", 6.380, 235.980],
  ["M9", 6.380, 241.313],
  ["M9", 11.780, 230.647],
  ["M9", 11.780, 235.980],
  ["M9", 11.780, 241.313],
  ["M9", 33.380, 3.847],
  ["M9", 33.380, 9.180],
  ["M9", 33.380, 14.513],
  ["M9", 38.780, 3.847],
  ["M9", 38.780, 9.180],
  ["M9", 38.780, 14.513],
  ["M9", 44.180, 3.847],
  ["M9", 44.180, 9.180],
  ["M9", 44.180, 14.513],
  ["M9", 33.380, 36.247],
  ["M9", 33.380, 41.580],
  ["M9", 33.380, 46.913],
  ["M9", 38.780, 36.247],
  ["M9", 38.780, 41.580],
  ["M9", 38.780, 46.913],
  ["M9", 44.180, 36.247],
  ["M9", 44.180, 41.580],
  ["M9", 44.180, 46.913],
  ["M9", 33.380, 68.647],
  ["M9", 33.380, 73.980],
  ["M9", 33.380, 79.313],
  ["M9", 38.780, 68.647],
  ["M9", 38.780, 73.980],
  ["M9", 38.780, 79.313],
  ["M9", 44.180, 68.647],
  ["M9", 44.180, 73.980],
  ["M9", 44.180, 79.313],
  ["M9", 33.380, 101.047],
  ["M9", 33.380, 106.380],
  ["M9", 33.380, 111.713],
  ["M9", 38.780, 101.047],
  ["M9", 38.780, 106.380],
  ["M9", 38.780, 111.713],
  ["M9", 44.180, 101.047],
  ["M9", 44.180, 106.380],
  ["M9", 44.180, 111.713],
  ["M9", 33.380, 133.447],
  ["M9", 33.380, 138.780],
  ["M9", 33.380, 144.113],
  ["M9", 38.780, 133.447],
  ["M9", 38.780, 138.780],
  ["M9", 38.780, 144.113],
  ["M9", 44.180, 133.447],
  ["M9", 44.180, 138.780],
  ["M9", 44.180, 144.113],
  ["M9", 33.380, 165.847],
  ["M9", 33.380, 171.180],
  ["M9", 33.380, 176.513],
  ["M9", 38.780, 165.847],
  ["M9", 38.780, 171.180],
  ["M9", 38.780, 176.513],
  ["M9", 44.180, 165.847],
  ["M9", 44.180, 171.180],
  ["M9", 44.180, 176.513],
  ["M9", 33.380, 198.247],
  ["M9", 33.380, 203.580],
  ["M9", 33.380, 208.913],
  ["M9", 38.780, 198.247],
  ["M9", 38.780, 203.580],
  ["M9", 38.780, 208.913],
  ["M9", 44.180, 198.247],
  ["M9", 44.180, 203.580],
  ["M9", 44.180, 208.913],
  ["M9", 33.380, 230.647],
  ["M9", 33.380, 235.980],
  ["M9", 33.380, 241.313],
  ["M9", 38.780, 230.647],
  ["M9", 38.780, 235.980],
  ["M9", 38.780, 241.313],
  ["M9", 44.180, 230.647],
  ["M9", 44.180, 235.980],
  ["M9", 44.180, 241.313],
  ["M9", 65.780, 3.847],
  ["M9", 65.780, 9.180],
  ["M9", 65.780, 14.513],
  ["M9", 71.180, 3.847],
  ["M9", 71.180, 9.180],
  ["M9", 71.180, 14.513],
  ["M9", 76.580, 3.847],
  ["M9", 76.580, 9.180],
  ["M9", 76.580, 14.513],
  ["M9", 65.780, 36.247],
  ["M9", 65.780, 41.580],
  ["M9", 65.780, 46.913],
  ["M9", 71.180, 36.247],
  ["M9", 71.180, 41.580],
  ["M9", 71.180, 46.913],
  ["M9", 76.580, 36.247],
  ["M9", 76.580, 41.580],
  ["M9", 76.580, 46.913],
  ["M9", 65.780, 68.647],
  ["M9", 65.780, 73.980],
  ["M9", 65.780, 79.313],
  ["M9", 71.180, 68.647],
  ["M9", 71.180, 73.980],
  ["M9", 71.180, 79.313],
  ["M9", 76.580, 68.647],
  ["M9", 76.580, 73.980],
  ["M9", 76.580, 79.313],
  ["M9", 65.780, 101.047],
  ["M9", 65.780, 106.380],
  ["M9", 65.780, 111.713],
  ["M9", 71.180, 101.047],
  ["M9", 71.180, 106.380],
  ["M9", 71.180, 111.713],
  ["M9", 76.580, 101.047],
  ["M9", 76.580, 106.380],
  ["M9", 76.580, 111.713],
  ["M9", 65.780, 133.447],
  ["M9", 65.780, 138.780],
  ["M9", 65.780, 144.113],
  ["M9", 71.180, 133.447],
  ["M9", 71.180, 138.780],
  ["M9", 71.180, 144.113],
  ["M9", 76.580, 133.447],
  ["M9", 76.580, 138.780],
  ["M9", 76.580, 144.113],
  ["M9", 65.780, 165.847],
  ["M9", 65.780, 171.180],
  ["M9", 65.780, 176.513],
  ["M9", 71.180, 165.847],
  ["M9", 71.180, 171.180],
  ["M9", 71.180, 176.513],
  ["M9", 76.580, 165.847],
  ["M9", 76.580, 171.180],
  ["M9", 76.580, 176.513],
  ["M9", 65.780, 198.247],
  ["M9", 65.780, 203.580],
  ["M9", 65.780, 208.913],
  ["M9", 71.180, 198.247],
  ["M9", 71.180, 203.580],
  ["M9", 71.180, 208.913],
  ["M9", 76.580, 198.247],
  ["M9", 76.580, 203.580],
  ["M9", 76.580, 208.913],
  ["M9", 65.780, 230.647],
  ["M9", 65.780, 235.980],
  ["M9", 65.780, 241.313],
  ["M9", 71.180, 230.647],
  ["M9", 71.180, 235.980],
  ["M9", 71.180, 241.313],
  ["M9", 76.580, 230.647],
  ["M9", 76.580, 235.980],
  ["M9", 76.580, 241.313],
  ["M9", 98.180, 3.847],
  ["M9", 98.180, 9.180],
  ["M9", 98.180, 14.513],
  ["M9", 103.580, 3.847],
  ["M9", 103.580, 9.180],
  ["M9", 103.580, 14.513],
  ["M9", 108.980, 3.847],
  ["M9", 108.980, 9.180],
  ["M9", 108.980, 14.513],
  ["M9", 98.180, 36.247],
  ["M9", 98.180, 41.580],
  ["M9", 98.180, 46.913],
  ["M9", 103.580, 36.247],
  ["M9", 103.580, 41.580],
  ["M9", 103.580, 46.913],
  ["M9", 108.980, 36.247],
  ["M9", 108.980, 41.580],
  ["M9", 108.980, 46.913],
  ["M9", 98.180, 68.647],
  ["M9", 98.180, 73.980],
  ["M9", 98.180, 79.313],
  ["M9", 103.580, 68.647],
  ["M9", 103.580, 73.980],
  ["M9", 103.580, 79.313],
  ["M9", 108.980, 68.647],
  ["M9", 108.980, 73.980],
  ["M9", 108.980, 79.313],
  ["M9", 98.180, 101.047],
  ["M9", 98.180, 106.380],
  ["M9", 98.180, 111.713],
  ["M9", 103.580, 101.047],
  ["M9", 103.580, 106.380],
  ["M9", 103.580, 111.713],
  ["M9", 108.980, 101.047],
  ["M9", 108.980, 106.380],
  ["M9", 108.980, 111.713],
  ["M9", 98.180, 133.447],
  ["M9", 98.180, 138.780],
  ["M9", 98.180, 144.113],
  ["M9", 103.580, 133.447],
  ["M9", 103.580, 138.780],
  ["M9", 103.580, 144.113],
  ["M9", 108.980, 133.447],
  ["M9", 108.980, 138.780],
  ["M9", 108.980, 144.113],
  ["M9", 98.180, 165.847],
  ["M9", 98.180, 171.180],
  ["M9", 98.180, 176.513],
  ["M9", 103.580, 165.847],
  ["M9", 103.580, 171.180],
  ["M9", 103.580, 176.513],
  ["M9", 108.980, 165.847],
  ["M9", 108.980, 171.180],
  ["M9", 108.980, 176.513],
  ["M9", 130.580, 3.847],
  ["M9", 130.580, 9.180],
  ["M9", 130.580, 14.513],
  ["M9", 135.980, 3.847],
  ["M9", 135.980, 9.180],
  ["M9", 135.980, 14.513],
  ["M9", 141.380, 3.847],
  ["M9", 141.380, 9.180],
  ["M9", 141.380, 14.513],
  ["M9", 130.580, 36.247],
  ["M9", 130.580, 41.580],
  ["M9", 130.580, 46.913],
  ["M9", 135.980, 36.247],
  ["M9", 135.980, 41.580],
  ["M9", 135.980, 46.913],
  ["M9", 141.380, 36.247],
  ["M9", 141.380, 41.580],
  ["M9", 141.380, 46.913],
  ["M9", 130.580, 68.647],
  ["M9", 130.580, 73.980],
  ["M9", 130.580, 79.313],
  ["M9", 135.980, 68.647],
  ["M9", 135.980, 73.980],
  ["M9", 135.980, 79.313],
  ["M9", 141.380, 68.647],
  ["M9", 141.380, 73.980],
  ["M9", 141.380, 79.313],
  ["M9", 130.580, 101.047],
  ["M9", 130.580, 106.380],
  ["M9", 130.580, 111.713],
  ["M9", 135.980, 101.047],
  ["M9", 135.980, 106.380],
  ["M9", 135.980, 111.713],
  ["M9", 141.380, 101.047],
  ["M9", 141.380, 106.380],
  ["M9", 141.380, 111.713],
  ["M9", 130.580, 133.447],
  ["M9", 130.580, 138.780],
  ["M9", 130.580, 144.113],
  ["M9", 135.980, 133.447],
  ["M9", 135.980, 138.780],
  ["M9", 135.980, 144.113],
  ["M9", 141.380, 133.447],
  ["M9", 141.380, 138.780],
  ["M9", 141.380, 144.113],
  ["M9", 130.580, 165.847],
  ["M9", 130.580, 171.180],
  ["M9", 130.580, 176.513],
  ["M9", 135.980, 165.847],
  ["M9", 135.980, 171.180],
  ["M9", 135.980, 176.513],
  ["M9", 141.380, 165.847],
  ["M9", 141.380, 171.180],
  ["M9", 141.380, 176.513],
  ["M9", 162.980, 3.847],
  ["M9", 162.980, 9.180],
  ["M9", 162.980, 14.513],
  ["M9", 168.380, 3.847],
  ["M9", 168.380, 9.180],
  ["M9", 168.380, 14.513],
  ["M9", 173.780, 3.847],
  ["M9", 173.780, 9.180],
  ["M9", 173.780, 14.513],
  ["M9", 162.980, 36.247],
  ["M9", 162.980, 41.580],
  ["M9", 162.980, 46.913],
  ["M9", 168.380, 36.247],
  ["M9", 168.380, 41.580],
  ["M9", 168.380, 46.913],
  ["M9", 173.780, 36.247],
  ["M9", 173.780, 41.580],
  ["M9", 173.780, 46.913],
  ["M9", 162.980, 68.647],
  ["M9", 162.980, 73.980],
  ["M9", 162.980, 79.313],
  ["M9", 168.380, 68.647],
  ["M9", 168.380, 73.980],
  ["M9", 168.380, 79.313],
  ["M9", 173.780, 68.647],
  ["M9", 173.780, 73.980],
  ["M9", 173.780, 79.313],
  ["M9", 162.980, 101.047],
  ["M9", 162.980, 106.380],
  ["M9", 162.980, 111.713],
  ["M9", 168.380, 101.047],
  ["M9", 168.380, 106.380],
  ["M9", 168.380, 111.713],
  ["M9", 173.780, 101.047],
  ["M9", 173.780, 106.380],
  ["M9", 173.780, 111.713],
  ["M9", 162.980, 133.447],
  ["M9", 162.980, 138.780],
  ["M9", 162.980, 144.113],
  ["M9", 168.380, 133.447],
  ["M9", 168.380, 138.780],
  ["M9", 168.380, 144.113],
  ["M9", 173.780, 133.447],
  ["M9", 173.780, 138.780],
  ["M9", 173.780, 144.113],
  ["M9", 162.980, 165.847],
  ["M9", 162.980, 171.180],
  ["M9", 162.980, 176.513],
  ["M9", 168.380, 165.847],
  ["M9", 168.380, 171.180],
  ["M9", 168.380, 176.513],
  ["M9", 173.780, 165.847],
  ["M9", 173.780, 171.180],
  ["M9", 173.780, 176.513],
  ["M9", 195.380, 3.847],
  ["M9", 195.380, 9.180],
  ["M9", 195.380, 14.513],
  ["M9", 200.780, 3.847],
  ["M9", 200.780, 9.180],
  ["M9", 200.780, 14.513],
  ["M9", 206.180, 3.847],
  ["M9", 206.180, 9.180],
  ["M9", 206.180, 14.513],
  ["M9", 195.380, 36.247],
  ["M9", 195.380, 41.580],
  ["M9", 195.380, 46.913],
  ["M9", 200.780, 36.247],
  ["M9", 200.780, 41.580],
  ["M9", 200.780, 46.913],
  ["M9", 206.180, 36.247],
  ["M9", 206.180, 41.580],
  ["M9", 206.180, 46.913],
  ["M9", 195.380, 68.647],
  ["M9", 195.380, 73.980],
  ["M9", 195.380, 79.313],
  ["M9", 200.780, 68.647],
  ["M9", 200.780, 73.980],
  ["M9", 200.780, 79.313],
  ["M9", 206.180, 68.647],
  ["M9", 206.180, 73.980],
  ["M9", 206.180, 79.313],
  ["M9", 195.380, 101.047],
  ["M9", 195.380, 106.380],
  ["M9", 195.380, 111.713],
  ["M9", 200.780, 101.047],
  ["M9", 200.780, 106.380],
  ["M9", 200.780, 111.713],
  ["M9", 206.180, 101.047],
  ["M9", 206.180, 106.380],
  ["M9", 206.180, 111.713],
  ["M9", 195.380, 133.447],
  ["M9", 195.380, 138.780],
  ["M9", 195.380, 144.113],
  ["M9", 200.780, 133.447],
  ["M9", 200.780, 138.780],
  ["M9", 200.780, 144.113],
  ["M9", 206.180, 133.447],
  ["M9", 206.180, 138.780],
  ["M9", 206.180, 144.113],
  ["M9", 195.380, 165.847],
  ["M9", 195.380, 171.180],
  ["M9", 195.380, 176.513],
  ["M9", 200.780, 165.847],
  ["M9", 200.780, 171.180],
  ["M9", 200.780, 176.513],
  ["M9", 206.180, 165.847],
  ["M9", 206.180, 171.180],
  ["M9", 206.180, 176.513],
  ["M9", 227.780, 3.847],
  ["M9", 227.780, 9.180],
  ["M9", 227.780, 14.513],
  ["M9", 233.180, 3.847],
  ["M9", 233.180, 9.180],
  ["M9", 233.180, 14.513],
  ["M9", 238.580, 3.847],
  ["M9", 238.580, 9.180],
  ["M9", 238.580, 14.513],
  ["M9", 227.780, 36.247],
  ["M9", 227.780, 41.580],
  ["M9", 227.780, 46.913],
  ["M9", 233.180, 36.247],
  ["M9", 233.180, 41.580],
  ["M9", 233.180, 46.913],
  ["M9", 238.580, 36.247],
  ["M9", 238.580, 41.580],
  ["M9", 238.580, 46.913],
  ["M9", 227.780, 68.647],
  ["M9", 227.780, 73.980],
  ["M9", 227.780, 79.313],
  ["M9", 233.180, 68.647],
  ["M9", 233.180, 73.980],
  ["M9", 233.180, 79.313],
  ["M9", 238.580, 68.647],
  ["M9", 238.580, 73.980],
  ["M9", 238.580, 79.313],
  ["M9", 227.780, 101.047],
  ["M9", 227.780, 106.380],
  ["M9", 227.780, 111.713],
  ["M9", 233.180, 101.047],
  ["M9", 233.180, 106.380],
  ["M9", 233.180, 111.713],
  ["M9", 238.580, 101.047],
  ["M9", 238.580, 106.380],
  ["M9", 238.580, 111.713],
  ["M9", 227.780, 133.447],
  ["M9", 227.780, 138.780],
  ["M9", 227.780, 144.113],
  ["M9", 233.180, 133.447],
  ["M9", 233.180, 138.780],
  ["M9", 233.180, 144.113],
  ["M9", 238.580, 133.447],
  ["M9", 238.580, 138.780],
  ["M9", 238.580, 144.113],
  ["M9", 227.780, 165.847],
  ["M9", 227.780, 171.180],
  ["M9", 227.780, 176.513],
  ["M9", 233.180, 165.847],
  ["M9", 233.180, 171.180],
  ["M9", 233.180, 176.513],
  ["M9", 238.580, 165.847],
  ["M9", 238.580, 171.180],
  ["M9", 238.580, 176.513],
  ["M9", 260.180, 3.847],
  ["M9", 260.180, 9.180],
  ["M9", 260.180, 14.513],
  ["M9", 265.580, 3.847],
  ["M9", 265.580, 9.180],
  ["M9", 265.580, 14.513],
  ["M9", 270.980, 3.847],
  ["M9", 270.980, 9.180],
  ["M9", 270.980, 14.513],
  ["M9", 260.180, 36.247],
  ["M9", 260.180, 41.580],
  ["M9", 260.180, 46.913],
  ["M9", 265.580, 36.247],
  ["M9", 265.580, 41.580],
  ["M9", 265.580, 46.913],
  ["M9", 270.980, 36.247],
  ["M9", 270.980, 41.580],
  ["M9", 270.980, 46.913],
  ["M9", 260.180, 68.647],
  ["M9", 260.180, 73.980],
  ["M9", 260.180, 79.313],
  ["M9", 265.580, 68.647],
  ["M9", 265.580, 73.980],
  ["M9", 265.580, 79.313],
  ["M9", 270.980, 68.647],
  ["M9", 270.980, 73.980],
  ["M9", 270.980, 79.313],
  ["M9", 260.180, 101.047],
  ["M9", 260.180, 106.380],
  ["M9", 260.180, 111.713],
  ["M9", 265.580, 101.047],
  ["M9", 265.580, 106.380],
  ["M9", 265.580, 111.713],
  ["M9", 270.980, 101.047],
  ["M9", 270.980, 106.380],
  ["M9", 270.980, 111.713],
  ["M9", 260.180, 133.447],
  ["M9", 260.180, 138.780],
  ["M9", 260.180, 144.113],
  ["M9", 265.580, 133.447],
  ["M9", 265.580, 138.780],
  ["M9", 265.580, 144.113],
  ["M9", 270.980, 133.447],
  ["M9", 270.980, 138.780],
  ["M9", 270.980, 144.113],
  ["M9", 260.180, 165.847],
  ["M9", 260.180, 171.180],
  ["M9", 260.180, 176.513],
  ["M9", 265.580, 165.847],
  ["M9", 265.580, 171.180],
  ["M9", 265.580, 176.513],
  ["M9", 270.980, 165.847],
  ["M9", 270.980, 171.180],
  ["M9", 270.980, 176.513],
  ["M9", 292.580, 3.847],
  ["M9", 292.580, 9.180],
  ["M9", 292.580, 14.513],
  ["M9", 297.980, 3.847],
  ["M9", 297.980, 9.180],
  ["M9", 297.980, 14.513],
  ["M9", 303.380, 3.847],
  ["M9", 303.380, 9.180],
  ["M9", 303.380, 14.513],
  ["M9", 292.580, 36.247],
  ["M9", 292.580, 41.580],
  ["M9", 292.580, 46.913],
  ["M9", 297.980, 36.247],
  ["M9", 297.980, 41.580],
  ["M9", 297.980, 46.913],
  ["M9", 303.380, 36.247],
  ["M9", 303.380, 41.580],
  ["M9", 303.380, 46.913],
  ["M9", 292.580, 68.647],
  ["M9", 292.580, 73.980],
  ["M9", 292.580, 79.313],
  ["M9", 297.980, 68.647],
  ["M9", 297.980, 73.980],
  ["M9", 297.980, 79.313],
  ["M9", 303.380, 68.647],
  ["M9", 303.380, 73.980],
  ["M9", 303.380, 79.313],
  ["M9", 292.580, 101.047],
  ["M9", 292.580, 106.380],
  ["M9", 292.580, 111.713],
  ["M9", 297.980, 101.047],
  ["M9", 297.980, 106.380],
  ["M9", 297.980, 111.713],
  ["M9", 303.380, 101.047],
  ["M9", 303.380, 106.380],
  ["M9", 303.380, 111.713],
  ["M9", 292.580, 133.447],
  ["M9", 292.580, 138.780],
  ["M9", 292.580, 144.113],
  ["M9", 297.980, 133.447],
  ["M9", 297.980, 138.780],
  ["M9", 297.980, 144.113],
  ["M9", 303.380, 133.447],
  ["M9", 303.380, 138.780],
  ["M9", 303.380, 144.113],
  ["M9", 292.580, 165.847],
  ["M9", 292.580, 171.180],
  ["M9", 292.580, 176.513],
  ["M9", 297.980, 165.847],
  ["M9", 297.980, 171.180],
  ["M9", 297.980, 176.513],
  ["M9", 303.380, 165.847],
  ["M9", 303.380, 171.180],
  ["M9", 303.380, 176.513],
  ["M9", 324.980, 3.847],
  ["M9", 324.980, 9.180],
  ["M9", 324.980, 14.513],
  ["M9", 330.380, 3.847],
  ["M9", 330.380, 9.180],
  ["M9", 330.380, 14.513],
  ["M9", 335.780, 3.847],
  ["M9", 335.780, 9.180],
  ["M9", 335.780, 14.513],
  ["M9", 324.980, 36.247],
  ["M9", 324.980, 41.580],
  ["M9", 324.980, 46.913],
  ["M9", 330.380, 36.247],
  ["M9", 330.380, 41.580],
  ["M9", 330.380, 46.913],
  ["M9", 335.780, 36.247],
  ["M9", 335.780, 41.580],
  ["M9", 335.780, 46.913],
  ["M9", 324.980, 68.647],
  ["M9", 324.980, 73.980],
  ["M9", 324.980, 79.313],
  ["M9", 330.380, 68.647],
  ["M9", 330.380, 73.980],
  ["M9", 330.380, 79.313],
  ["M9", 335.780, 68.647],
  ["M9", 335.780, 73.980],
  ["M9", 335.780, 79.313],
  ["M9", 324.980, 101.047],
  ["M9", 324.980, 106.380],
  ["M9", 324.980, 111.713],
  ["M9", 330.380, 101.047],
  ["M9", 330.380, 106.380],
  ["M9", 330.380, 111.713],
  ["M9", 335.780, 101.047],
  ["M9", 335.780, 106.380],
  ["M9", 335.780, 111.713],
  ["M9", 324.980, 133.447],
  ["M9", 324.980, 138.780],
  ["M9", 324.980, 144.113],
  ["M9", 330.380, 133.447],
  ["M9", 330.380, 138.780],
  ["M9", 330.380, 144.113],
  ["M9", 335.780, 133.447],
  ["M9", 335.780, 138.780],
  ["M9", 335.780, 144.113],
  ["M9", 324.980, 165.847],
  ["M9", 324.980, 171.180],
  ["M9", 324.980, 176.513],
  ["M9", 330.380, 165.847],
  ["M9", 330.380, 171.180],
  ["M9", 330.380, 176.513],
  ["M9", 335.780, 165.847],
  ["M9", 335.780, 171.180],
  ["M9", 335.780, 176.513],
  ["M9", 357.380, 3.847],
  ["M9", 357.380, 9.180],
  ["M9", 357.380, 14.513],
  ["M9", 362.780, 3.847],
  ["M9", 362.780, 9.180],
  ["M9", 362.780, 14.513],
  ["M9", 368.180, 3.847],
  ["M9", 368.180, 9.180],
  ["M9", 368.180, 14.513],
  ["M9", 357.380, 36.247],
  ["M9", 357.380, 41.580],
  ["M9", 357.380, 46.913],
  ["M9", 362.780, 36.247],
  ["M9", 362.780, 41.580],
  ["M9", 362.780, 46.913],
  ["M9", 368.180, 36.247],
  ["M9", 368.180, 41.580],
  ["M9", 368.180, 46.913],
  ["M9", 357.380, 68.647],
  ["M9", 357.380, 73.980],
  ["M9", 357.380, 79.313],
  ["M9", 362.780, 68.647],
  ["M9", 362.780, 73.980],
  ["M9", 362.780, 79.313],
  ["M9", 368.180, 68.647],
  ["M9", 368.180, 73.980],
  ["M9", 368.180, 79.313],
  ["M9", 357.380, 101.047],
  ["M9", 357.380, 106.380],
  ["M9", 357.380, 111.713],
  ["M9", 362.780, 101.047],
  ["M9", 362.780, 106.380],
  ["M9", 362.780, 111.713],
  ["M9", 368.180, 101.047],
  ["M9", 368.180, 106.380],
  ["M9", 368.180, 111.713],
  ["M9", 357.380, 133.447],
  ["M9", 357.380, 138.780],
  ["M9", 357.380, 144.113],
  ["M9", 362.780, 133.447],
  ["M9", 362.780, 138.780],
  ["M9", 362.780, 144.113],
  ["M9", 368.180, 133.447],
  ["M9", 368.180, 138.780],
  ["M9", 368.180, 144.113],
  ["M9", 357.380, 165.847],
  ["M9", 357.380, 171.180],
  ["M9", 357.380, 176.513],
  ["M9", 362.780, 165.847],
  ["M9", 362.780, 171.180],
  ["M9", 362.780, 176.513],
  ["M9", 368.180, 165.847],
  ["M9", 368.180, 171.180],
  ["M9", 368.180, 176.513],
]
sources.VSS = [
  ["M9", 14.480, 20.047],
  ["M9", 14.480, 25.380],
  ["M9", 14.480, 30.713],
  ["M9", 19.880, 20.047],
  ["M9", 19.880, 25.380],
  ["M9", 19.880, 30.713],
  ["M9", 25.280, 20.047],
  ["M9", 25.280, 25.380],
  ["M9", 25.280, 30.713],
  ["M9", 30.680, 20.047],
  ["M9", 30.680, 25.380],
  ["M9", 30.680, 30.713],
  ["M9", 14.480, 52.447],
  ["M9", 14.480, 57.780],
  ["M9", 14.480, 63.113],
  ["M9", 19.880, 52.447],
  ["M9", 19.880, 57.780],
  ["M9", 19.880, 63.113],
  ["M9", 25.280, 52.447],
  ["M9", 25.280, 57.780],
  ["M9", 25.280, 63.113],
  ["M9", 30.680, 52.447],
  ["M9", 30.680, 57.780],
  ["M9", 30.680, 63.113],
  ["M9", 14.480, 84.847],
  ["M9", 14.480, 90.180],
  ["M9", 14.480, 95.513],
  ["M9", 19.880, 84.847],
  ["M9", 19.880, 90.180],
  ["M9", 19.880, 95.513],
  ["M9", 25.280, 84.847],
  ["M9", 25.280, 90.180],
  ["M9", 25.280, 95.513],
  ["M9", 30.680, 84.847],
  ["M9", 30.680, 90.180],
  ["M9", 30.680, 95.513],
  ["M9", 14.480, 117.247],
  ["M9", 14.480, 122.580],
  ["M9", 14.480, 127.913],
  ["M9", 19.880, 117.247],
  ["M9", 19.880, 122.580],
  ["M9", 19.880, 127.913],
  ["M9", 25.280, 117.247],
  ["M9", 25.280, 122.580],
  ["M9", 25.280, 127.913],
  ["M9", 30.680, 117.247],
  ["M9", 30.680, 122.580],
  ["M9", 30.680, 127.913],
  ["M9", 14.480, 149.647],
  ["M9", 14.480, 154.980],
  ["M9", 14.480, 160.313],
  ["M9", 19.880, 149.647],
  ["M9", 19.880, 154.980],
  ["M9", 19.880, 160.313],
  ["M9", 25.280, 149.647],
  ["M9", 25.280, 154.980],
  ["M9", 25.280, 160.313],
  ["M9", 30.680, 149.647],
  ["M9", 30.680, 154.980],
  ["M9", 30.680, 160.313],
  ["M9", 14.480, 182.047],
  ["M9", 14.480, 187.380],
  ["M9", 14.480, 192.713],
  ["M9", 19.880, 182.047],
  ["M9", 19.880, 187.380],
  ["M9", 19.880, 192.713],
  ["M9", 25.280, 182.047],
  ["M9", 25.280, 187.380],
  ["M9", 25.280, 192.713],
  ["M9", 30.680, 182.047],
  ["M9", 30.680, 187.380],
  ["M9", 30.680, 192.713],
  ["M9", 14.480, 214.447],
  ["M9", 14.480, 219.780],
  ["M9", 14.480, 225.113],
  ["M9", 19.880, 214.447],
  ["M9", 19.880, 219.780],
  ["M9", 19.880, 225.113],
  ["M9", 25.280, 214.447],
  ["M9", 25.280, 219.780],
  ["M9", 25.280, 225.113],
  ["M9", 30.680, 214.447],
  ["M9", 30.680, 219.780],
  ["M9", 30.680, 225.113],
  ["M9", 14.480, 246.847],
  ["M9", 14.480, 252.180],
  ["M9", 14.480, 257.513],
  ["M9", 19.880, 246.847],
  ["M9", 19.880, 252.180],
  ["M9", 19.880, 257.513],
  ["M9", 25.280, 246.847],
  ["M9", 25.280, 252.180],
  ["M9", 25.280, 257.513],
  ["M9", 30.680, 246.847],
  ["M9", 30.680, 252.180],
  ["M9", 30.680, 257.513],
  ["M9", 46.880, 20.047],
  ["M9", 46.880, 25.380],
  ["M9", 46.880, 30.713],
  ["M9", 52.280, 20.047],
  ["M9", 52.280, 25.380],
  ["M9", 52.280, 30.713],
  ["M9", 57.680, 20.047],
  ["M9", 57.680, 25.380],
  ["M9", 57.680, 30.713],
  ["M9", 63.080, 20.047],
  ["M9", 63.080, 25.380],
  ["M9", 63.080, 30.713],
  ["M9", 46.880, 52.447],
  ["M9", 46.880, 57.780],
  ["M9", 46.880, 63.113],
  ["M9", 52.280, 52.447],
  ["M9", 52.280, 57.780],
  ["M9", 52.280, 63.113],
  ["M9", 57.680, 52.447],
  ["M9", 57.680, 57.780],
  ["M9", 57.680, 63.113],
  ["M9", 63.080, 52.447],
  ["M9", 63.080, 57.780],
  ["M9", 63.080, 63.113],
  ["M9", 46.880, 84.847],
  ["M9", 46.880, 90.180],
  ["M9", 46.880, 95.513],
  ["M9", 52.280, 84.847],
  ["M9", 52.280, 90.180],
  ["M9", 52.280, 95.513],
  ["M9", 57.680, 84.847],
  ["M9", 57.680, 90.180],
  ["M9", 57.680, 95.513],
  ["M9", 63.080, 84.847],
  ["M9", 63.080, 90.180],
  ["M9", 63.080, 95.513],
  ["M9", 46.880, 117.247],
  ["M9", 46.880, 122.580],
  ["M9", 46.880, 127.913],
  ["M9", 52.280, 117.247],
  ["M9", 52.280, 122.580],
  ["M9", 52.280, 127.913],
  ["M9", 57.680, 117.247],
  ["M9", 57.680, 122.580],
  ["M9", 57.680, 127.913],
  ["M9", 63.080, 117.247],
  ["M9", 63.080, 122.580],
  ["M9", 63.080, 127.913],
  ["M9", 46.880, 149.647],
  ["M9", 46.880, 154.980],
  ["M9", 46.880, 160.313],
  ["M9", 52.280, 149.647],
  ["M9", 52.280, 154.980],
  ["M9", 52.280, 160.313],
  ["M9", 57.680, 149.647],
  ["M9", 57.680, 154.980],
  ["M9", 57.680, 160.313],
  ["M9", 63.080, 149.647],
  ["M9", 63.080, 154.980],
  ["M9", 63.080, 160.313],
  ["M9", 46.880, 182.047],
  ["M9", 46.880, 187.380],
  ["M9", 46.880, 192.713],
  ["M9", 52.280, 182.047],
  ["M9", 52.280, 187.380],
  ["M9", 52.280, 192.713],
  ["M9", 57.680, 182.047],
  ["M9", 57.680, 187.380],
  ["M9", 57.680, 192.713],
  ["M9", 63.080, 182.047],
  ["M9", 63.080, 187.380],
  ["M9", 63.080, 192.713],
  ["M9", 46.880, 214.447],
  ["M9", 46.880, 219.780],
  ["M9", 46.880, 225.113],
  ["M9", 52.280, 214.447],
  ["M9", 52.280, 219.780],
  ["M9", 52.280, 225.113],
  ["M9", 57.680, 214.447],
  ["M9", 57.680, 219.780],
  ["M9", 57.680, 225.113],
  ["M9", 63.080, 214.447],
  ["M9", 63.080, 219.780],
  ["M9", 63.080, 225.113],
  ["M9", 46.880, 246.847],
  ["M9", 46.880, 252.180],
  ["M9", 46.880, 257.513],
  ["M9", 52.280, 246.847],
  ["M9", 52.280, 252.180],
  ["M9", 52.280, 257.513],
  ["M9", 57.680, 246.847],
  ["M9", 57.680, 252.180],
  ["M9", 57.680, 257.513],
  ["M9", 63.080, 246.847],
  ["M9", 63.080, 252.180],
  ["M9", 63.080, 257.513],
  ["M9", 79.280, 20.047],
  ["M9", 79.280, 25.380],
  ["M9", 79.280, 30.713],
  ["M9", 84.680, 20.047],
  ["M9", 84.680, 25.380],
  ["M9", 84.680, 30.713],
  ["M9", 90.080, 20.047],
  ["M9", 90.080, 25.380],
  ["M9", 90.080, 30.713],
  ["M9", 95.480, 20.047],
  ["M9", 95.480, 25.380],
  ["M9", 95.480, 30.713],
  ["M9", 79.280, 52.447],
  ["M9", 79.280, 57.780],
  ["M9", 79.280, 63.113],
  ["M9", 84.680, 52.447],
  ["M9", 84.680, 57.780],
  ["M9", 84.680, 63.113],
  ["M9", 90.080, 52.447],
  ["M9", 90.080, 57.780],
  ["M9", 90.080, 63.113],
  ["M9", 95.480, 52.447],
  ["M9", 95.480, 57.780],
  ["M9", 95.480, 63.113],
  ["M9", 79.280, 84.847],
  ["M9", 79.280, 90.180],
  ["M9", 79.280, 95.513],
  ["M9", 84.680, 84.847],
  ["M9", 84.680, 90.180],
  ["M9", 84.680, 95.513],
  ["M9", 90.080, 84.847],
  ["M9", 90.080, 90.180],
  ["M9", 90.080, 95.513],
  ["M9", 95.480, 84.847],
  ["M9", 95.480, 90.180],
  ["M9", 95.480, 95.513],
  ["M9", 79.280, 117.247],
  ["M9", 79.280, 122.580],
  ["M9", 79.280, 127.913],
  ["M9", 84.680, 117.247],
  ["M9", 84.680, 122.580],
  ["M9", 84.680, 127.913],
  ["M9", 90.080, 117.247],
  ["M9", 90.080, 122.580],
  ["M9", 90.080, 127.913],
  ["M9", 95.480, 117.247],
  ["M9", 95.480, 122.580],
  ["M9", 95.480, 127.913],
  ["M9", 79.280, 149.647],
  ["M9", 79.280, 154.980],
  ["M9", 79.280, 160.313],
  ["M9", 84.680, 149.647],
  ["M9", 84.680, 154.980],
  ["M9", 84.680, 160.313],
  ["M9", 90.080, 149.647],
  ["M9", 90.080, 154.980],
  ["M9", 90.080, 160.313],
  ["M9", 95.480, 149.647],
  ["M9", 95.480, 154.980],
  ["M9", 95.480, 160.313],
  ["M9", 79.280, 182.047],
  ["M9", 79.280, 187.380],
  ["M9", 79.280, 192.713],
  ["M9", 84.680, 182.047],
  ["M9", 84.680, 187.380],
  ["M9", 84.680, 192.713],
  ["M9", 90.080, 182.047],
  ["M9", 90.080, 187.380],
  ["M9", 90.080, 192.713],
  ["M9", 95.480, 182.047],
  ["M9", 95.480, 187.380],
  ["M9", 95.480, 192.713],
  ["M9", 79.280, 214.447],
  ["M9", 79.280, 219.780],
  ["M9", 79.280, 225.113],
  ["M9", 84.680, 214.447],
  ["M9", 84.680, 219.780],
  ["M9", 84.680, 225.113],
  ["M9", 90.080, 214.447],
  ["M9", 90.080, 219.780],
  ["M9", 90.080, 225.113],
  ["M9", 79.280, 246.847],
  ["M9", 79.280, 252.180],
  ["M9", 79.280, 257.513],
  ["M9", 84.680, 246.847],
  ["M9", 84.680, 252.180],
  ["M9", 84.680, 257.513],
  ["M9", 90.080, 246.847],
  ["M9", 90.080, 252.180],
  ["M9", 90.080, 257.513],
  ["M9", 111.680, 20.047],
  ["M9", 111.680, 25.380],
  ["M9", 111.680, 30.713],
  ["M9", 117.080, 20.047],
  ["M9", 117.080, 25.380],
  ["M9", 117.080, 30.713],
  ["M9", 122.480, 20.047],
  ["M9", 122.480, 25.380],
  ["M9", 122.480, 30.713],
  ["M9", 127.880, 20.047],
  ["M9", 127.880, 25.380],
  ["M9", 127.880, 30.713],
  ["M9", 111.680, 52.447],
  ["M9", 111.680, 57.780],
  ["M9", 111.680, 63.113],
  ["M9", 117.080, 52.447],
  ["M9", 117.080, 57.780],
  ["M9", 117.080, 63.113],
  ["M9", 122.480, 52.447],
  ["M9", 122.480, 57.780],
  ["M9", 122.480, 63.113],
  ["M9", 127.880, 52.447],
  ["M9", 127.880, 57.780],
  ["M9", 127.880, 63.113],
  ["M9", 111.680, 84.847],
  ["M9", 111.680, 90.180],
  ["M9", 111.680, 95.513],
  ["M9", 117.080, 84.847],
  ["M9", 117.080, 90.180],
  ["M9", 117.080, 95.513],
  ["M9", 122.480, 84.847],
  ["M9", 122.480, 90.180],
  ["M9", 122.480, 95.513],
  ["M9", 127.880, 84.847],
  ["M9", 127.880, 90.180],
  ["M9", 127.880, 95.513],
  ["M9", 111.680, 117.247],
  ["M9", 111.680, 122.580],
  ["M9", 111.680, 127.913],
  ["M9", 117.080, 117.247],
  ["M9", 117.080, 122.580],
  ["M9", 117.080, 127.913],
  ["M9", 122.480, 117.247],
  ["M9", 122.480, 122.580],
  ["M9", 122.480, 127.913],
  ["M9", 127.880, 117.247],
  ["M9", 127.880, 122.580],
  ["M9", 127.880, 127.913],
  ["M9", 111.680, 149.647],
  ["M9", 111.680, 154.980],
  ["M9", 111.680, 160.313],
  ["M9", 117.080, 149.647],
  ["M9", 117.080, 154.980],
  ["M9", 117.080, 160.313],
  ["M9", 122.480, 149.647],
  ["M9", 122.480, 154.980],
  ["M9", 122.480, 160.313],
  ["M9", 127.880, 149.647],
  ["M9", 127.880, 154.980],
  ["M9", 127.880, 160.313],
  ["M9", 111.680, 182.047],
  ["M9", 111.680, 187.380],
  ["M9", 111.680, 192.713],
  ["M9", 117.080, 182.047],
  ["M9", 117.080, 187.380],
  ["M9", 117.080, 192.713],
  ["M9", 122.480, 182.047],
  ["M9", 122.480, 187.380],
  ["M9", 122.480, 192.713],
  ["M9", 127.880, 182.047],
  ["M9", 127.880, 187.380],
  ["M9", 127.880, 192.713],
  ["M9", 144.080, 20.047],
  ["M9", 144.080, 25.380],
  ["M9", 144.080, 30.713],
  ["M9", 149.480, 20.047],
  ["M9", 149.480, 25.380],
  ["M9", 149.480, 30.713],
  ["M9", 154.880, 20.047],
  ["M9", 154.880, 25.380],
  ["M9", 154.880, 30.713],
  ["M9", 160.280, 20.047],
  ["M9", 160.280, 25.380],
  ["M9", 160.280, 30.713],
  ["M9", 144.080, 52.447],
  ["M9", 144.080, 57.780],
  ["M9", 144.080, 63.113],
  ["M9", 149.480, 52.447],
  ["M9", 149.480, 57.780],
  ["M9", 149.480, 63.113],
  ["M9", 154.880, 52.447],
  ["M9", 154.880, 57.780],
  ["M9", 154.880, 63.113],
  ["M9", 160.280, 52.447],
  ["M9", 160.280, 57.780],
  ["M9", 160.280, 63.113],
  ["M9", 144.080, 84.847],
  ["M9", 144.080, 90.180],
  ["M9", 144.080, 95.513],
  ["M9", 149.480, 84.847],
  ["M9", 149.480, 90.180],
  ["M9", 149.480, 95.513],
  ["M9", 154.880, 84.847],
  ["M9", 154.880, 90.180],
  ["M9", 154.880, 95.513],
  ["M9", 160.280, 84.847],
  ["M9", 160.280, 90.180],
  ["M9", 160.280, 95.513],
  ["M9", 144.080, 117.247],
  ["M9", 144.080, 122.580],
  ["M9", 144.080, 127.913],
  ["M9", 149.480, 117.247],
  ["M9", 149.480, 122.580],
  ["M9", 149.480, 127.913],
  ["M9", 154.880, 117.247],
  ["M9", 154.880, 122.580],
  ["M9", 154.880, 127.913],
  ["M9", 160.280, 117.247],
  ["M9", 160.280, 122.580],
  ["M9", 160.280, 127.913],
  ["M9", 144.080, 149.647],
  ["M9", 144.080, 154.980],
  ["M9", 144.080, 160.313],
  ["M9", 149.480, 149.647],
  ["M9", 149.480, 154.980],
  ["M9", 149.480, 160.313],
  ["M9", 154.880, 149.647],
  ["M9", 154.880, 154.980],
  ["M9", 154.880, 160.313],
  ["M9", 160.280, 149.647],
  ["M9", 160.280, 154.980],
  ["M9", 160.280, 160.313],
  ["M9", 144.080, 182.047],
  ["M9", 144.080, 187.380],
  ["M9", 144.080, 192.713],
  ["M9", 149.480, 182.047],
  ["M9", 149.480, 187.380],
  ["M9", 149.480, 192.713],
  ["M9", 154.880, 182.047],
  ["M9", 154.880, 187.380],
  ["M9", 154.880, 192.713],
  ["M9", 160.280, 182.047],
  ["M9", 160.280, 187.380],
  ["M9", 160.280, 192.713],
  ["M9", 176.480, 20.047],
  ["M9", 176.480, 25.380],
  ["M9", 176.480, 30.713],
  ["M9", 181.880, 20.047],
  ["M9", 181.880, 25.380],
  ["M9", 181.880, 30.713],
  ["M9", 187.280, 20.047],
  ["M9", 187.280, 25.380],
  ["M9", 187.280, 30.713],
  ["M9", 192.680, 20.047],
  ["M9", 192.680, 25.380],
  ["M9", 192.680, 30.713],
  ["M9", 176.480, 52.447],
  ["M9", 176.480, 57.780],
  ["M9", 176.480, 63.113],
  ["M9", 181.880, 52.447],
  ["M9", 181.880, 57.780],
  ["M9", 181.880, 63.113],
  ["M9", 187.280, 52.447],
  ["M9", 187.280, 57.780],
  ["M9", 187.280, 63.113],
  ["M9", 192.680, 52.447],
  ["M9", 192.680, 57.780],
  ["M9", 192.680, 63.113],
  ["M9", 176.480, 84.847],
  ["M9", 176.480, 90.180],
  ["M9", 176.480, 95.513],
  ["M9", 181.880, 84.847],
  ["M9", 181.880, 90.180],
  ["M9", 181.880, 95.513],
  ["M9", 187.280, 84.847],
  ["M9", 187.280, 90.180],
  ["M9", 187.280, 95.513],
  ["M9", 192.680, 84.847],
  ["M9", 192.680, 90.180],
  ["M9", 192.680, 95.513],
  ["M9", 176.480, 117.247],
  ["M9", 176.480, 122.580],
  ["M9", 176.480, 127.913],
  ["M9", 181.880, 117.247],
  ["M9", 181.880, 122.580],
  ["M9", 181.880, 127.913],
  ["M9", 187.280, 117.247],
  ["M9", 187.280, 122.580],
  ["M9", 187.280, 127.913],
  ["M9", 192.680, 117.247],
  ["M9", 192.680, 122.580],
  ["M9", 192.680, 127.913],
  ["M9", 176.480, 149.647],
  ["M9", 176.480, 154.980],
  ["M9", 176.480, 160.313],
  ["M9", 181.880, 149.647],
  ["M9", 181.880, 154.980],
  ["M9", 181.880, 160.313],
  ["M9", 187.280, 149.647],
  ["M9", 187.280, 154.980],
  ["M9", 187.280, 160.313],
  ["M9", 192.680, 149.647],
  ["M9", 192.680, 154.980],
  ["M9", 192.680, 160.313],
  ["M9", 176.480, 182.047],
  ["M9", 176.480, 187.380],
  ["M9", 176.480, 192.713],
  ["M9", 181.880, 182.047],
  ["M9", 181.880, 187.380],
  ["M9", 181.880, 192.713],
  ["M9", 187.280, 182.047],
  ["M9", 187.280, 187.380],
  ["M9", 187.280, 192.713],
  ["M9", 192.680, 182.047],
  ["M9", 192.680, 187.380],
  ["M9", 192.680, 192.713],
  ["M9", 208.880, 20.047],
  ["M9", 208.880, 25.380],
  ["M9", 208.880, 30.713],
  ["M9", 214.280, 20.047],
  ["M9", 214.280, 25.380],
  ["M9", 214.280, 30.713],
  ["M9", 219.680, 20.047],
  ["M9", 219.680, 25.380],
  ["M9", 219.680, 30.713],
  ["M9", 225.080, 20.047],
  ["M9", 225.080, 25.380],
  ["M9", 225.080, 30.713],
  ["M9", 208.880, 52.447],
  ["M9", 208.880, 57.780],
  ["M9", 208.880, 63.113],
  ["M9", 214.280, 52.447],
  ["M9", 214.280, 57.780],
  ["M9", 214.280, 63.113],
  ["M9", 219.680, 52.447],
  ["M9", 219.680, 57.780],
  ["M9", 219.680, 63.113],
  ["M9", 225.080, 52.447],
  ["M9", 225.080, 57.780],
  ["M9", 225.080, 63.113],
  ["M9", 208.880, 84.847],
  ["M9", 208.880, 90.180],
  ["M9", 208.880, 95.513],
  ["M9", 214.280, 84.847],
  ["M9", 214.280, 90.180],
  ["M9", 214.280, 95.513],
  ["M9", 219.680, 84.847],
  ["M9", 219.680, 90.180],
  ["M9", 219.680, 95.513],
  ["M9", 225.080, 84.847],
  ["M9", 225.080, 90.180],
  ["M9", 225.080, 95.513],
  ["M9", 208.880, 117.247],
  ["M9", 208.880, 122.580],
  ["M9", 208.880, 127.913],
  ["M9", 214.280, 117.247],
  ["M9", 214.280, 122.580],
  ["M9", 214.280, 127.913],
  ["M9", 219.680, 117.247],
  ["M9", 219.680, 122.580],
  ["M9", 219.680, 127.913],
  ["M9", 225.080, 117.247],
  ["M9", 225.080, 122.580],
  ["M9", 225.080, 127.913],
  ["M9", 208.880, 149.647],
  ["M9", 208.880, 154.980],
  ["M9", 208.880, 160.313],
  ["M9", 214.280, 149.647],
  ["M9", 214.280, 154.980],
  ["M9", 214.280, 160.313],
  ["M9", 219.680, 149.647],
  ["M9", 219.680, 154.980],
  ["M9", 219.680, 160.313],
  ["M9", 225.080, 149.647],
  ["M9", 225.080, 154.980],
  ["M9", 225.080, 160.313],
  ["M9", 208.880, 182.047],
  ["M9", 208.880, 187.380],
  ["M9", 208.880, 192.713],
  ["M9", 214.280, 182.047],
  ["M9", 214.280, 187.380],
  ["M9", 214.280, 192.713],
  ["M9", 219.680, 182.047],
  ["M9", 219.680, 187.380],
  ["M9", 219.680, 192.713],
  ["M9", 225.080, 182.047],
  ["M9", 225.080, 187.380],
  ["M9", 225.080, 192.713],
  ["M9", 241.280, 20.047],
  ["M9", 241.280, 25.380],
  ["M9", 241.280, 30.713],
  ["M9", 246.680, 20.047],
  ["M9", 246.680, 25.380],
  ["M9", 246.680, 30.713],
  ["M9", 252.080, 20.047],
  ["M9", 252.080, 25.380],
  ["M9", 252.080, 30.713],
  ["M9", 257.480, 20.047],
  ["M9", 257.480, 25.380],
  ["M9", 257.480, 30.713],
  ["M9", 241.280, 52.447],
  ["M9", 241.280, 57.780],
  ["M9", 241.280, 63.113],
  ["M9", 246.680, 52.447],
  ["M9", 246.680, 57.780],
  ["M9", 246.680, 63.113],
  ["M9", 252.080, 52.447],
  ["M9", 252.080, 57.780],
  ["M9", 252.080, 63.113],
  ["M9", 257.480, 52.447],
  ["M9", 257.480, 57.780],
  ["M9", 257.480, 63.113],
  ["M9", 241.280, 84.847],
  ["M9", 241.280, 90.180],
  ["M9", 241.280, 95.513],
  ["M9", 246.680, 84.847],
  ["M9", 246.680, 90.180],
  ["M9", 246.680, 95.513],
  ["M9", 252.080, 84.847],
  ["M9", 252.080, 90.180],
  ["M9", 252.080, 95.513],
  ["M9", 257.480, 84.847],
  ["M9", 257.480, 90.180],
  ["M9", 257.480, 95.513],
  ["M9", 241.280, 117.247],
  ["M9", 241.280, 122.580],
  ["M9", 241.280, 127.913],
  ["M9", 246.680, 117.247],
  ["M9", 246.680, 122.580],
  ["M9", 246.680, 127.913],
  ["M9", 252.080, 117.247],
  ["M9", 252.080, 122.580],
  ["M9", 252.080, 127.913],
  ["M9", 257.480, 117.247],
  ["M9", 257.480, 122.580],
  ["M9", 257.480, 127.913],
  ["M9", 241.280, 149.647],
  ["M9", 241.280, 154.980],
  ["M9", 241.280, 160.313],
  ["M9", 246.680, 149.647],
  ["M9", 246.680, 154.980],
  ["M9", 246.680, 160.313],
  ["M9", 252.080, 149.647],
  ["M9", 252.080, 154.980],
  ["M9", 252.080, 160.313],
  ["M9", 257.480, 149.647],
  ["M9", 257.480, 154.980],
  ["M9", 257.480, 160.313],
  ["M9", 241.280, 182.047],
  ["M9", 241.280, 187.380],
  ["M9", 241.280, 192.713],
  ["M9", 246.680, 182.047],
  ["M9", 246.680, 187.380],
  ["M9", 246.680, 192.713],
  ["M9", 252.080, 182.047],
  ["M9", 252.080, 187.380],
  ["M9", 252.080, 192.713],
  ["M9", 257.480, 182.047],
  ["M9", 257.480, 187.380],
  ["M9", 257.480, 192.713],
  ["M9", 273.680, 20.047],
  ["M9", 273.680, 25.380],
  ["M9", 273.680, 30.713],
  ["M9", 279.080, 20.047],
  ["M9", 279.080, 25.380],
  ["M9", 279.080, 30.713],
  ["M9", 284.480, 20.047],
  ["M9", 284.480, 25.380],
  ["M9", 284.480, 30.713],
  ["M9", 289.880, 20.047],
  ["M9", 289.880, 25.380],
  ["M9", 289.880, 30.713],
  ["M9", 273.680, 52.447],
  ["M9", 273.680, 57.780],
  ["M9", 273.680, 63.113],
  ["M9", 279.080, 52.447],
  ["M9", 279.080, 57.780],
  ["M9", 279.080, 63.113],
  ["M9", 284.480, 52.447],
  ["M9", 284.480, 57.780],
  ["M9", 284.480, 63.113],
  ["M9", 289.880, 52.447],
  ["M9", 289.880, 57.780],
  ["M9", 289.880, 63.113],
  ["M9", 273.680, 84.847],
  ["M9", 273.680, 90.180],
  ["M9", 273.680, 95.513],
  ["M9", 279.080, 84.847],
  ["M9", 279.080, 90.180],
  ["M9", 279.080, 95.513],
  ["M9", 284.480, 84.847],
  ["M9", 284.480, 90.180],
  ["M9", 284.480, 95.513],
  ["M9", 289.880, 84.847],
  ["M9", 289.880, 90.180],
  ["M9", 289.880, 95.513],
  ["M9", 273.680, 117.247],
  ["M9", 273.680, 122.580],
  ["M9", 273.680, 127.913],
  ["M9", 279.080, 117.247],
  ["M9", 279.080, 122.580],
  ["M9", 279.080, 127.913],
  ["M9", 284.480, 117.247],
  ["M9", 284.480, 122.580],
  ["M9", 284.480, 127.913],
  ["M9", 289.880, 117.247],
  ["M9", 289.880, 122.580],
  ["M9", 289.880, 127.913],
  ["M9", 273.680, 149.647],
  ["M9", 273.680, 154.980],
  ["M9", 273.680, 160.313],
  ["M9", 279.080, 149.647],
  ["M9", 279.080, 154.980],
  ["M9", 279.080, 160.313],
  ["M9", 284.480, 149.647],
  ["M9", 284.480, 154.980],
  ["M9", 284.480, 160.313],
  ["M9", 289.880, 149.647],
  ["M9", 289.880, 154.980],
  ["M9", 289.880, 160.313],
  ["M9", 273.680, 182.047],
  ["M9", 273.680, 187.380],
  ["M9", 273.680, 192.713],
  ["M9", 279.080, 182.047],
  ["M9", 279.080, 187.380],
  ["M9", 279.080, 192.713],
  ["M9", 284.480, 182.047],
  ["M9", 284.480, 187.380],
  ["M9", 284.480, 192.713],
  ["M9", 289.880, 182.047],
  ["M9", 289.880, 187.380],
  ["M9", 289.880, 192.713],
  ["M9", 306.080, 20.047],
  ["M9", 306.080, 25.380],
  ["M9", 306.080, 30.713],
  ["M9", 311.480, 20.047],
  ["M9", 311.480, 25.380],
  ["M9", 311.480, 30.713],
  ["M9", 316.880, 20.047],
  ["M9", 316.880, 25.380],
  ["M9", 316.880, 30.713],
  ["M9", 322.280, 20.047],
  ["M9", 322.280, 25.380],
  ["M9", 322.280, 30.713],
  ["M9", 306.080, 52.447],
  ["M9", 306.080, 57.780],
  ["M9", 306.080, 63.113],
  ["M9", 311.480, 52.447],
  ["M9", 311.480, 57.780],
  ["M9", 311.480, 63.113],
  ["M9", 316.880, 52.447],
  ["M9", 316.880, 57.780],
  ["M9", 316.880, 63.113],
  ["M9", 322.280, 52.447],
  ["M9", 322.280, 57.780],
  ["M9", 322.280, 63.113],
  ["M9", 306.080, 84.847],
  ["M9", 306.080, 90.180],
  ["M9", 306.080, 95.513],
  ["M9", 311.480, 84.847],
  ["M9", 311.480, 90.180],
  ["M9", 311.480, 95.513],
  ["M9", 316.880, 84.847],
  ["M9", 316.880, 90.180],
  ["M9", 316.880, 95.513],
  ["M9", 322.280, 84.847],
  ["M9", 322.280, 90.180],
  ["M9", 322.280, 95.513],
  ["M9", 306.080, 117.247],
  ["M9", 306.080, 122.580],
  ["M9", 306.080, 127.913],
  ["M9", 311.480, 117.247],
  ["M9", 311.480, 122.580],
  ["M9", 311.480, 127.913],
  ["M9", 316.880, 117.247],
  ["M9", 316.880, 122.580],
  ["M9", 316.880, 127.913],
  ["M9", 322.280, 117.247],
  ["M9", 322.280, 122.580],
  ["M9", 322.280, 127.913],
  ["M9", 306.080, 149.647],
  ["M9", 306.080, 154.980],
  ["M9", 306.080, 160.313],
  ["M9", 311.480, 149.647],
  ["M9", 311.480, 154.980],
  ["M9", 311.480, 160.313],
  ["M9", 316.880, 149.647],
  ["M9", 316.880, 154.980],
  ["M9", 316.880, 160.313],
  ["M9", 322.280, 149.647],
  ["M9", 322.280, 154.980],
  ["M9", 322.280, 160.313],
  ["M9", 306.080, 182.047],
  ["M9", 306.080, 187.380],
  ["M9", 306.080, 192.713],
  ["M9", 311.480, 182.047],
  ["M9", 311.480, 187.380],
  ["M9", 311.480, 192.713],
  ["M9", 316.880, 182.047],
  ["M9", 316.880, 187.380],
  ["M9", 316.880, 192.713],
  ["M9", 322.280, 182.047],
  ["M9", 322.280, 187.380],
  ["M9", 322.280, 192.713],
  ["M9", 338.480, 20.047],
  ["M9", 338.480, 25.380],
  ["M9", 338.480, 30.713],
  ["M9", 343.880, 20.047],
  ["M9", 343.880, 25.380],
  ["M9", 343.880, 30.713],
  ["M9", 349.280, 20.047],
  ["M9", 349.280, 25.380],
  ["M9", 349.280, 30.713],
  ["M9", 354.680, 20.047],
  ["M9", 354.680, 25.380],
  ["M9", 354.680, 30.713],
  ["M9", 338.480, 52.447],
  ["M9", 338.480, 57.780],
  ["M9", 338.480, 63.113],
  ["M9", 343.880, 52.447],
  ["M9", 343.880, 57.780],
  ["M9", 343.880, 63.113],
  ["M9", 349.280, 52.447],
  ["M9", 349.280, 57.780],
  ["M9", 349.280, 63.113],
  ["M9", 354.680, 52.447],
  ["M9", 354.680, 57.780],
  ["M9", 354.680, 63.113],
  ["M9", 338.480, 84.847],
  ["M9", 338.480, 90.180],
  ["M9", 338.480, 95.513],
  ["M9", 343.880, 84.847],
  ["M9", 343.880, 90.180],
  ["M9", 343.880, 95.513],
  ["M9", 349.280, 84.847],
  ["M9", 349.280, 90.180],
  ["M9", 349.280, 95.513],
  ["M9", 354.680, 84.847],
  ["M9", 354.680, 90.180],
  ["M9", 354.680, 95.513],
  ["M9", 338.480, 117.247],
  ["M9", 338.480, 122.580],
  ["M9", 338.480, 127.913],
  ["M9", 343.880, 117.247],
  ["M9", 343.880, 122.580],
  ["M9", 343.880, 127.913],
  ["M9", 349.280, 117.247],
  ["M9", 349.280, 122.580],
  ["M9", 349.280, 127.913],
  ["M9", 354.680, 117.247],
  ["M9", 354.680, 122.580],
  ["M9", 354.680, 127.913],
  ["M9", 338.480, 149.647],
  ["M9", 338.480, 154.980],
  ["M9", 338.480, 160.313],
  ["M9", 343.880, 149.647],
  ["M9", 343.880, 154.980],
  ["M9", 343.880, 160.313],
  ["M9", 349.280, 149.647],
  ["M9", 349.280, 154.980],
  ["M9", 349.280, 160.313],
  ["M9", 354.680, 149.647],
  ["M9", 354.680, 154.980],
  ["M9", 354.680, 160.313],
  ["M9", 338.480, 182.047],
  ["M9", 338.480, 187.380],
  ["M9", 338.480, 192.713],
  ["M9", 343.880, 182.047],
  ["M9", 343.880, 187.380],
  ["M9", 343.880, 192.713],
  ["M9", 349.280, 182.047],
  ["M9", 349.280, 187.380],
  ["M9", 349.280, 192.713],
  ["M9", 354.680, 182.047],
  ["M9", 354.680, 187.380],
  ["M9", 354.680, 192.713],
  ["M9", 370.880, 20.047],
  ["M9", 370.880, 25.380],
  ["M9", 370.880, 30.713],
  ["M9", 376.280, 20.047],
  ["M9", 376.280, 25.380],
  ["M9", 376.280, 30.713],
  ["M9", 381.680, 20.047],
  ["M9", 381.680, 25.380],
  ["M9", 381.680, 30.713],
  ["M9", 370.880, 52.447],
  ["M9", 370.880, 57.780],
  ["M9", 370.880, 63.113],
  ["M9", 376.280, 52.447],
  ["M9", 376.280, 57.780],
  ["M9", 376.280, 63.113],
  ["M9", 381.680, 52.447],
  ["M9", 381.680, 57.780],
  ["M9", 381.680, 63.113],
  ["M9", 370.880, 84.847],
  ["M9", 370.880, 90.180],
  ["M9", 370.880, 95.513],
  ["M9", 376.280, 84.847],
  ["M9", 376.280, 90.180],
  ["M9", 376.280, 95.513],
  ["M9", 381.680, 84.847],
  ["M9", 381.680, 90.180],
  ["M9", 381.680, 95.513],
  ["M9", 370.880, 117.247],
  ["M9", 370.880, 122.580],
  ["M9", 370.880, 127.913],
  ["M9", 376.280, 117.247],
  ["M9", 376.280, 122.580],
  ["M9", 376.280, 127.913],
  ["M9", 381.680, 117.247],
  ["M9", 381.680, 122.580],
  ["M9", 381.680, 127.913],
  ["M9", 370.880, 149.647],
  ["M9", 370.880, 154.980],
  ["M9", 370.880, 160.313],
  ["M9", 376.280, 149.647],
  ["M9", 376.280, 154.980],
  ["M9", 376.280, 160.313],
  ["M9", 381.680, 149.647],
  ["M9", 381.680, 154.980],
  ["M9", 381.680, 160.313],
  ["M9", 370.880, 182.047],
  ["M9", 370.880, 187.380],
  ["M9", 370.880, 192.713],
  ["M9", 376.280, 182.047],
  ["M9", 376.280, 187.380],
  ["M9", 376.280, 192.713],
  ["M9", 381.680, 182.047],
  ["M9", 381.680, 187.380],
  ["M9", 381.680, 192.713],
]
