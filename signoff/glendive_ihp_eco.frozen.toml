# Written by scripts/eco_frozen from build/ihp_eco/eco_removed_cells.txt and eco_new_registers.txt
# The release 1.1 layout that the functional ECO starts from: its ports, pins, outline, cell places and clock tree
# stay, but for the cells of the replaced cones, which the ECO removes (1132), and the new registers, which
# join the clock tree as sinks (16).
[frozen]
start = "build/ihp/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO replaces the fan-in cones of the registers that FRAME_COUNT changes and adds its registers"
except = [
  "u_ahb/_243_",
  "u_ahb/_245_",
  "u_ahb/_247_",
  "u_ahb/_248_",
  "u_ahb/_250_",
  "u_ahb/_252_",
  "u_ahb/_253_",
  "u_ahb/_254_",
  "u_ahb/_255_",
  "u_ahb/_256_",
  "u_ahb/_257_",
  "u_ahb/_260_",
  "u_ahb/_261_",
  "u_ahb/_262_",
  "u_ahb/_263_",
  "u_ahb/_264_",
  "u_ahb/_266_",
  "u_ahb/_267_",
  "u_ahb/_269_",
  "u_ahb/_272_",
  "u_ahb/_273_",
  "u_ahb/_275_",
  "u_ahb/_276_",
  "u_ahb/_277_",
  "u_ahb/_278_",
  "u_ahb/_279_",
  "u_ahb/_280_",
  "u_ahb/_281_",
  "u_ahb/_282_",
  "u_ahb/_283_",
  "u_ahb/_284_",
  "u_ahb/_286_",
  "u_ahb/_287_",
  "u_ahb/_289_",
  "u_ahb/_290_",
  "u_ahb/_292_",
  "u_ahb/_293_",
  "u_ahb/_294_",
  "u_ahb/_296_",
  "u_ahb/_297_",
  "u_ahb/_299_",
  "u_ahb/_301_",
  "u_ahb/_302_",
  "u_ahb/_305_",
  "u_ahb/_307_",
  "u_ahb/_308_",
  "u_ahb/_310_",
  "u_ahb/_311_",
  "u_ahb/_312_",
  "u_ahb/_313_",
  "u_ahb/_314_",
  "u_ahb/_315_",
  "u_ahb/_316_",
  "u_ahb/_317_",
  "u_ahb/_318_",
  "u_ahb/_319_",
  "u_ahb/_320_",
  "u_ahb/_321_",
  "u_ahb/_322_",
  "u_ahb/_323_",
  "u_ahb/_324_",
  "u_ahb/_325_",
  "u_ahb/_326_",
  "u_ahb/_327_",
  "u_ahb/_328_",
  "u_ahb/_329_",
  "u_ahb/_330_",
  "u_ahb/_331_",
  "u_ahb/_332_",
  "u_ahb/_333_",
  "u_ahb/_334_",
  "u_ahb/_335_",
  "u_ahb/_336_",
  "u_ahb/_337_",
  "u_ahb/_338_",
  "u_ahb/_339_",
  "u_ahb/_340_",
  "u_ahb/_341_",
  "u_ahb/_342_",
  "u_ahb/_343_",
  "u_ahb/_344_",
  "u_ahb/_345_",
  "u_ahb/_346_",
  "u_ahb/_347_",
  "u_ahb/_348_",
  "u_ahb/_349_",
  "u_ahb/_350_",
  "u_ahb/_351_",
  "u_ahb/_352_",
  "u_ahb/_353_",
  "u_ahb/_354_",
  "u_ahb/_355_",
  "u_ahb/_356_",
  "u_ahb/_357_",
  "u_ahb/_358_",
  "u_ahb/_359_",
  "u_ahb/_360_",
  "u_ahb/_361_",
  "u_ahb/_362_",
  "u_ahb/_363_",
  "u_ahb/_364_",
  "u_ahb/_365_",
  "u_ahb/_366_",
  "u_ahb/_367_",
  "u_ahb/_368_",
  "u_ahb/_369_",
  "u_ahb/_370_",
  "u_ahb/_371_",
  "u_ahb/_372_",
  "u_ahb/_373_",
  "u_ahb/_374_",
  "u_ahb/_375_",
  "u_ahb/_376_",
  "u_ahb/_377_",
  "u_ahb/_378_",
  "u_ahb/_379_",
  "u_ahb/_380_",
  "u_ahb/_381_",
  "u_ahb/_382_",
  "u_ahb/_383_",
  "u_ahb/_384_",
  "u_ahb/_385_",
  "u_ahb/_386_",
  "u_ahb/_387_",
  "u_ahb/_388_",
  "u_ahb/_389_",
  "u_ahb/_390_",
  "u_ahb/_391_",
  "u_ahb/_392_",
  "u_ahb/_393_",
  "u_ahb/_394_",
  "u_ahb/_397_",
  "u_ahb/_399_",
  "u_ahb/_401_",
  "u_ahb/_402_",
  "u_ahb/_403_",
  "u_ahb/_404_",
  "u_ahb/_405_",
  "u_ahb/_406_",
  "u_ahb/_407_",
  "u_ahb/_408_",
  "u_ahb/_409_",
  "u_ahb/_410_",
  "u_ahb/_411_",
  "u_ahb/_412_",
  "u_ahb/_413_",
  "u_ahb/_436_",
  "u_ahb/_437_",
  "u_ahb/_438_",
  "u_ahb/_439_",
  "u_ahb/_440_",
  "u_ahb/_441_",
  "u_ahb/_442_",
  "u_ahb/_443_",
  "u_ahb/_444_",
  "u_ahb/_445_",
  "u_ahb/_446_",
  "u_ahb/_447_",
  "u_ahb/_448_",
  "u_ahb/_449_",
  "u_ahb/_450_",
  "u_ahb/_451_",
  "u_ahb/_452_",
  "u_ahb/_453_",
  "u_ahb/_454_",
  "u_ahb/_455_",
  "u_ahb/_456_",
  "u_ahb/_457_",
  "u_ahb/_458_",
  "u_ahb/_459_",
  "u_ahb/_460_",
  "u_ahb/_461_",
  "u_ahb/_462_",
  "u_ahb/_463_",
  "u_ahb/_464_",
  "u_ahb/_465_",
  "u_ahb/_466_",
  "u_ahb/_467_",
  "u_ahb/_468_",
  "u_ahb/_469_",
  "u_ahb/_470_",
  "u_ahb/_471_",
  "u_ahb/_472_",
  "u_ahb/_473_",
  "u_ahb/_474_",
  "u_ahb/_475_",
  "u_ahb/_476_",
  "u_ahb/_477_",
  "u_ahb/_478_",
  "u_ahb/_479_",
  "u_ahb/_480_",
  "u_ahb/place7355",
  "u_ahb/place7494",
  "u_ahb/place7495",
  "u_ahb/place7496",
  "u_ahb/place7497",
  "u_ahb/place7498",
  "u_ahb/place7499",
  "u_ahb/place7500",
  "u_ahb/place7501",
  "u_ahb/place7502",
  "u_ahb/place7572",
  "u_ahb/place7573",
  "u_ahb/place7574",
  "u_ahb/place8537",
  "u_ahb/place9306",
  "u_ahb/place9383",
  "u_ahb/place9384",
  "u_ahb/place9385",
  "u_ahb/place9460",
  "u_bridge/_262_",
  "u_frame/frame_count[0]$_SDFFE_PP0P_",
  "u_frame/frame_count[10]$_SDFFE_PP0P_",
  "u_frame/frame_count[11]$_SDFFE_PP0P_",
  "u_frame/frame_count[12]$_SDFFE_PP0P_",
  "u_frame/frame_count[13]$_SDFFE_PP0P_",
  "u_frame/frame_count[14]$_SDFFE_PP0P_",
  "u_frame/frame_count[15]$_SDFFE_PP0P_",
  "u_frame/frame_count[1]$_SDFFE_PP0P_",
  "u_frame/frame_count[2]$_SDFFE_PP0P_",
  "u_frame/frame_count[3]$_SDFFE_PP0P_",
  "u_frame/frame_count[4]$_SDFFE_PP0P_",
  "u_frame/frame_count[5]$_SDFFE_PP0P_",
  "u_frame/frame_count[6]$_SDFFE_PP0P_",
  "u_frame/frame_count[7]$_SDFFE_PP0P_",
  "u_frame/frame_count[8]$_SDFFE_PP0P_",
  "u_frame/frame_count[9]$_SDFFE_PP0P_",
  "u_regs/_2064_",
  "u_regs/_2068_",
  "u_regs/_2069_",
  "u_regs/_2070_",
  "u_regs/_2073_",
  "u_regs/_2078_",
  "u_regs/_2079_",
  "u_regs/_2082_",
  "u_regs/_2083_",
  "u_regs/_2085_",
  "u_regs/_2086_",
  "u_regs/_2087_",
  "u_regs/_2089_",
  "u_regs/_2091_",
  "u_regs/_2092_",
  "u_regs/_2093_",
  "u_regs/_2094_",
  "u_regs/_2096_",
  "u_regs/_2097_",
  "u_regs/_2098_",
  "u_regs/_2099_",
  "u_regs/_2100_",
  "u_regs/_2101_",
  "u_regs/_2102_",
  "u_regs/_2103_",
  "u_regs/_2106_",
  "u_regs/_2107_",
  "u_regs/_2109_",
  "u_regs/_2110_",
  "u_regs/_2112_",
  "u_regs/_2114_",
  "u_regs/_2115_",
  "u_regs/_2118_",
  "u_regs/_2119_",
  "u_regs/_2120_",
  "u_regs/_2121_",
  "u_regs/_2122_",
  "u_regs/_2123_",
  "u_regs/_2124_",
  "u_regs/_2125_",
  "u_regs/_2126_",
  "u_regs/_2127_",
  "u_regs/_2128_",
  "u_regs/_2129_",
  "u_regs/_2130_",
  "u_regs/_2131_",
  "u_regs/_2132_",
  "u_regs/_2134_",
  "u_regs/_2135_",
  "u_regs/_2136_",
  "u_regs/_2138_",
  "u_regs/_2139_",
  "u_regs/_2140_",
  "u_regs/_2142_",
  "u_regs/_2143_",
  "u_regs/_2145_",
  "u_regs/_2146_",
  "u_regs/_2147_",
  "u_regs/_2148_",
  "u_regs/_2149_",
  "u_regs/_2150_",
  "u_regs/_2151_",
  "u_regs/_2152_",
  "u_regs/_2153_",
  "u_regs/_2154_",
  "u_regs/_2155_",
  "u_regs/_2156_",
  "u_regs/_2157_",
  "u_regs/_2158_",
  "u_regs/_2159_",
  "u_regs/_2160_",
  "u_regs/_2161_",
  "u_regs/_2162_",
  "u_regs/_2163_",
  "u_regs/_2164_",
  "u_regs/_2165_",
  "u_regs/_2166_",
  "u_regs/_2167_",
  "u_regs/_2168_",
  "u_regs/_2169_",
  "u_regs/_2170_",
  "u_regs/_2171_",
  "u_regs/_2172_",
  "u_regs/_2173_",
  "u_regs/_2174_",
  "u_regs/_2175_",
  "u_regs/_2176_",
  "u_regs/_2177_",
  "u_regs/_2178_",
  "u_regs/_2180_",
  "u_regs/_2181_",
  "u_regs/_2182_",
  "u_regs/_2183_",
  "u_regs/_2184_",
  "u_regs/_2185_",
  "u_regs/_2186_",
  "u_regs/_2187_",
  "u_regs/_2188_",
  "u_regs/_2189_",
  "u_regs/_2190_",
  "u_regs/_2191_",
  "u_regs/_2192_",
  "u_regs/_2193_",
  "u_regs/_2194_",
  "u_regs/_2197_",
  "u_regs/_2198_",
  "u_regs/_2199_",
  "u_regs/_2200_",
  "u_regs/_2201_",
  "u_regs/_2202_",
  "u_regs/_2203_",
  "u_regs/_2204_",
  "u_regs/_2205_",
  "u_regs/_2206_",
  "u_regs/_2220_",
  "u_regs/_2221_",
  "u_regs/_2222_",
  "u_regs/_2223_",
  "u_regs/_2225_",
  "u_regs/_2226_",
  "u_regs/_2227_",
  "u_regs/_2228_",
  "u_regs/_2229_",
  "u_regs/_2230_",
  "u_regs/_2231_",
  "u_regs/_2234_",
  "u_regs/_2235_",
  "u_regs/_2236_",
  "u_regs/_2239_",
  "u_regs/_2244_",
  "u_regs/_2245_",
  "u_regs/_2246_",
  "u_regs/_2247_",
  "u_regs/_2248_",
  "u_regs/_2249_",
  "u_regs/_2251_",
  "u_regs/_2252_",
  "u_regs/_2253_",
  "u_regs/_2254_",
  "u_regs/_2255_",
  "u_regs/_2256_",
  "u_regs/_2257_",
  "u_regs/_2258_",
  "u_regs/_2259_",
  "u_regs/_2260_",
  "u_regs/_2261_",
  "u_regs/_2262_",
  "u_regs/_2263_",
  "u_regs/_2264_",
  "u_regs/_2265_",
  "u_regs/_2266_",
  "u_regs/_2267_",
  "u_regs/_2268_",
  "u_regs/_2269_",
  "u_regs/_2270_",
  "u_regs/_2271_",
  "u_regs/_2272_",
  "u_regs/_2273_",
  "u_regs/_2274_",
  "u_regs/_2275_",
  "u_regs/_2277_",
  "u_regs/_2278_",
  "u_regs/_2279_",
  "u_regs/_2280_",
  "u_regs/_2283_",
  "u_regs/_2284_",
  "u_regs/_2285_",
  "u_regs/_2286_",
  "u_regs/_2287_",
  "u_regs/_2288_",
  "u_regs/_2289_",
  "u_regs/_2290_",
  "u_regs/_2291_",
  "u_regs/_2292_",
  "u_regs/_2293_",
  "u_regs/_2294_",
  "u_regs/_2295_",
  "u_regs/_2296_",
  "u_regs/_2297_",
  "u_regs/_2299_",
  "u_regs/_2300_",
  "u_regs/_2302_",
  "u_regs/_2303_",
  "u_regs/_2304_",
  "u_regs/_2305_",
  "u_regs/_2306_",
  "u_regs/_2307_",
  "u_regs/_2308_",
  "u_regs/_2309_",
  "u_regs/_2310_",
  "u_regs/_2311_",
  "u_regs/_2312_",
  "u_regs/_2313_",
  "u_regs/_2314_",
  "u_regs/_2315_",
  "u_regs/_2316_",
  "u_regs/_2317_",
  "u_regs/_2319_",
  "u_regs/_2320_",
  "u_regs/_2322_",
  "u_regs/_2323_",
  "u_regs/_2324_",
  "u_regs/_2326_",
  "u_regs/_2327_",
  "u_regs/_2342_",
  "u_regs/_2343_",
  "u_regs/_2344_",
  "u_regs/_2346_",
  "u_regs/_2348_",
  "u_regs/_2349_",
  "u_regs/_2350_",
  "u_regs/_2351_",
  "u_regs/_2352_",
  "u_regs/_2353_",
  "u_regs/_2354_",
  "u_regs/_2355_",
  "u_regs/_2356_",
  "u_regs/_2357_",
  "u_regs/_2358_",
  "u_regs/_2359_",
  "u_regs/_2360_",
  "u_regs/_2361_",
  "u_regs/_2362_",
  "u_regs/_2363_",
  "u_regs/_2365_",
  "u_regs/_2366_",
  "u_regs/_2367_",
  "u_regs/_2368_",
  "u_regs/_2369_",
  "u_regs/_2370_",
  "u_regs/_2371_",
  "u_regs/_2372_",
  "u_regs/_2373_",
  "u_regs/_2374_",
  "u_regs/_2375_",
  "u_regs/_2376_",
  "u_regs/_2377_",
  "u_regs/_2378_",
  "u_regs/_2379_",
  "u_regs/_2380_",
  "u_regs/_2381_",
  "u_regs/_2382_",
  "u_regs/_2383_",
  "u_regs/_2384_",
  "u_regs/_2385_",
  "u_regs/_2387_",
  "u_regs/_2388_",
  "u_regs/_2389_",
  "u_regs/_2390_",
  "u_regs/_2391_",
  "u_regs/_2392_",
  "u_regs/_2393_",
  "u_regs/_2394_",
  "u_regs/_2395_",
  "u_regs/_2396_",
  "u_regs/_2397_",
  "u_regs/_2398_",
  "u_regs/_2399_",
  "u_regs/_2400_",
  "u_regs/_2401_",
  "u_regs/_2402_",
  "u_regs/_2403_",
  "u_regs/_2404_",
  "u_regs/_2405_",
  "u_regs/_2406_",
  "u_regs/_2407_",
  "u_regs/_2408_",
  "u_regs/_2409_",
  "u_regs/_2410_",
  "u_regs/_2411_",
  "u_regs/_2412_",
  "u_regs/_2413_",
  "u_regs/_2414_",
  "u_regs/_2415_",
  "u_regs/_2416_",
  "u_regs/_2417_",
  "u_regs/_2418_",
  "u_regs/_2419_",
  "u_regs/_2421_",
  "u_regs/_2422_",
  "u_regs/_2423_",
  "u_regs/_2424_",
  "u_regs/_2425_",
  "u_regs/_2426_",
  "u_regs/_2427_",
  "u_regs/_2428_",
  "u_regs/_2429_",
  "u_regs/_2430_",
  "u_regs/_2431_",
  "u_regs/_2433_",
  "u_regs/_2434_",
  "u_regs/_2435_",
  "u_regs/_2436_",
  "u_regs/_2437_",
  "u_regs/_2438_",
  "u_regs/_2439_",
  "u_regs/_2440_",
  "u_regs/_2441_",
  "u_regs/_2442_",
  "u_regs/_2443_",
  "u_regs/_2444_",
  "u_regs/_2445_",
  "u_regs/_2446_",
  "u_regs/_2447_",
  "u_regs/_2448_",
  "u_regs/_2450_",
  "u_regs/_2451_",
  "u_regs/_2452_",
  "u_regs/_2453_",
  "u_regs/_2454_",
  "u_regs/_2455_",
  "u_regs/_2456_",
  "u_regs/_2468_",
  "u_regs/_2469_",
  "u_regs/_2470_",
  "u_regs/_2471_",
  "u_regs/_2472_",
  "u_regs/_2473_",
  "u_regs/_2474_",
  "u_regs/_2475_",
  "u_regs/_2476_",
  "u_regs/_2477_",
  "u_regs/_2478_",
  "u_regs/_2479_",
  "u_regs/_2480_",
  "u_regs/_2481_",
  "u_regs/_2482_",
  "u_regs/_2483_",
  "u_regs/_2484_",
  "u_regs/_2485_",
  "u_regs/_2486_",
  "u_regs/_2487_",
  "u_regs/_2488_",
  "u_regs/_2489_",
  "u_regs/_2490_",
  "u_regs/_2491_",
  "u_regs/_2492_",
  "u_regs/_2493_",
  "u_regs/_2494_",
  "u_regs/_2495_",
  "u_regs/_2496_",
  "u_regs/_2497_",
  "u_regs/_2498_",
  "u_regs/_2499_",
  "u_regs/_2500_",
  "u_regs/_2501_",
  "u_regs/_2502_",
  "u_regs/_2503_",
  "u_regs/_2504_",
  "u_regs/_2505_",
  "u_regs/_2506_",
  "u_regs/_2507_",
  "u_regs/_2508_",
  "u_regs/_2509_",
  "u_regs/_2510_",
  "u_regs/_2511_",
  "u_regs/_2512_",
  "u_regs/_2513_",
  "u_regs/_2514_",
  "u_regs/_2515_",
  "u_regs/_2516_",
  "u_regs/_2517_",
  "u_regs/_2518_",
  "u_regs/_2519_",
  "u_regs/_2520_",
  "u_regs/_2521_",
  "u_regs/_2522_",
  "u_regs/_2523_",
  "u_regs/_2524_",
  "u_regs/_2525_",
  "u_regs/_2526_",
  "u_regs/_2527_",
  "u_regs/_2528_",
  "u_regs/_2529_",
  "u_regs/_2530_",
  "u_regs/_2531_",
  "u_regs/_2532_",
  "u_regs/_2533_",
  "u_regs/_2534_",
  "u_regs/_2535_",
  "u_regs/_2536_",
  "u_regs/_2537_",
  "u_regs/_2538_",
  "u_regs/_2539_",
  "u_regs/_2540_",
  "u_regs/_2541_",
  "u_regs/_2542_",
  "u_regs/_2543_",
  "u_regs/_2544_",
  "u_regs/_2545_",
  "u_regs/_2546_",
  "u_regs/_2547_",
  "u_regs/_2548_",
  "u_regs/_2550_",
  "u_regs/_2562_",
  "u_regs/_2563_",
  "u_regs/_2564_",
  "u_regs/_2565_",
  "u_regs/_2566_",
  "u_regs/_2567_",
  "u_regs/_2568_",
  "u_regs/_2569_",
  "u_regs/_2570_",
  "u_regs/_2571_",
  "u_regs/_2572_",
  "u_regs/_2573_",
  "u_regs/_2574_",
  "u_regs/_2575_",
  "u_regs/_2576_",
  "u_regs/_2577_",
  "u_regs/_2578_",
  "u_regs/_2579_",
  "u_regs/_2580_",
  "u_regs/_2581_",
  "u_regs/_2582_",
  "u_regs/_2583_",
  "u_regs/_2584_",
  "u_regs/_2585_",
  "u_regs/_2586_",
  "u_regs/_2587_",
  "u_regs/_2588_",
  "u_regs/_2589_",
  "u_regs/_2590_",
  "u_regs/_2591_",
  "u_regs/_2592_",
  "u_regs/_2594_",
  "u_regs/_2595_",
  "u_regs/_2596_",
  "u_regs/_2597_",
  "u_regs/_2598_",
  "u_regs/_2599_",
  "u_regs/_2600_",
  "u_regs/_2601_",
  "u_regs/_2602_",
  "u_regs/_2603_",
  "u_regs/_2604_",
  "u_regs/_2605_",
  "u_regs/_2606_",
  "u_regs/_2607_",
  "u_regs/_2608_",
  "u_regs/_2609_",
  "u_regs/_2610_",
  "u_regs/_2611_",
  "u_regs/_2612_",
  "u_regs/_2613_",
  "u_regs/_2614_",
  "u_regs/_2615_",
  "u_regs/_2616_",
  "u_regs/_2617_",
  "u_regs/_2618_",
  "u_regs/_2619_",
  "u_regs/_2620_",
  "u_regs/_2621_",
  "u_regs/_2622_",
  "u_regs/_2623_",
  "u_regs/_2624_",
  "u_regs/_2625_",
  "u_regs/_2626_",
  "u_regs/_2627_",
  "u_regs/_2628_",
  "u_regs/_2629_",
  "u_regs/_2630_",
  "u_regs/_2631_",
  "u_regs/_2632_",
  "u_regs/_2633_",
  "u_regs/_2634_",
  "u_regs/_2635_",
  "u_regs/_2636_",
  "u_regs/_2637_",
  "u_regs/_2638_",
  "u_regs/_2639_",
  "u_regs/_2640_",
  "u_regs/_2641_",
  "u_regs/_2642_",
  "u_regs/_2643_",
  "u_regs/_2644_",
  "u_regs/_2645_",
  "u_regs/_2646_",
  "u_regs/_2647_",
  "u_regs/_2648_",
  "u_regs/_2649_",
  "u_regs/_2650_",
  "u_regs/_2651_",
  "u_regs/_2652_",
  "u_regs/_2653_",
  "u_regs/_2654_",
  "u_regs/_2655_",
  "u_regs/_2656_",
  "u_regs/_2657_",
  "u_regs/_2658_",
  "u_regs/_2659_",
  "u_regs/_2660_",
  "u_regs/_2661_",
  "u_regs/_2662_",
  "u_regs/_2663_",
  "u_regs/_2664_",
  "u_regs/_2665_",
  "u_regs/_2666_",
  "u_regs/_2668_",
  "u_regs/_2669_",
  "u_regs/_2670_",
  "u_regs/_2682_",
  "u_regs/_2683_",
  "u_regs/_2684_",
  "u_regs/_2685_",
  "u_regs/_2686_",
  "u_regs/_2687_",
  "u_regs/_2688_",
  "u_regs/_2689_",
  "u_regs/_2690_",
  "u_regs/_2691_",
  "u_regs/_2692_",
  "u_regs/_2693_",
  "u_regs/_2694_",
  "u_regs/_2695_",
  "u_regs/_2696_",
  "u_regs/_2697_",
  "u_regs/_2698_",
  "u_regs/_2699_",
  "u_regs/_2700_",
  "u_regs/_2701_",
  "u_regs/_2702_",
  "u_regs/_2703_",
  "u_regs/_2704_",
  "u_regs/_2705_",
  "u_regs/_2706_",
  "u_regs/_2707_",
  "u_regs/_2708_",
  "u_regs/_2709_",
  "u_regs/_2710_",
  "u_regs/_2711_",
  "u_regs/_2712_",
  "u_regs/_2713_",
  "u_regs/_2714_",
  "u_regs/_2715_",
  "u_regs/_2716_",
  "u_regs/_2717_",
  "u_regs/_2718_",
  "u_regs/_2719_",
  "u_regs/_2720_",
  "u_regs/_2721_",
  "u_regs/_2722_",
  "u_regs/_2723_",
  "u_regs/_2724_",
  "u_regs/_2725_",
  "u_regs/_2726_",
  "u_regs/_2727_",
  "u_regs/_2728_",
  "u_regs/_2729_",
  "u_regs/_2731_",
  "u_regs/_2734_",
  "u_regs/_2735_",
  "u_regs/_2736_",
  "u_regs/_2737_",
  "u_regs/_2738_",
  "u_regs/_2739_",
  "u_regs/_2740_",
  "u_regs/_2741_",
  "u_regs/_2742_",
  "u_regs/_2743_",
  "u_regs/_2744_",
  "u_regs/_2745_",
  "u_regs/_2746_",
  "u_regs/_2747_",
  "u_regs/_2748_",
  "u_regs/_2749_",
  "u_regs/_2750_",
  "u_regs/_2751_",
  "u_regs/_2752_",
  "u_regs/_2753_",
  "u_regs/_2754_",
  "u_regs/_2755_",
  "u_regs/_2756_",
  "u_regs/_2757_",
  "u_regs/_2758_",
  "u_regs/_2759_",
  "u_regs/_2760_",
  "u_regs/_2761_",
  "u_regs/_2762_",
  "u_regs/_2763_",
  "u_regs/_2764_",
  "u_regs/_2765_",
  "u_regs/_2766_",
  "u_regs/_2767_",
  "u_regs/_2768_",
  "u_regs/_2769_",
  "u_regs/_2852_",
  "u_regs/_2853_",
  "u_regs/_2854_",
  "u_regs/_2855_",
  "u_regs/_2856_",
  "u_regs/_2857_",
  "u_regs/_2858_",
  "u_regs/_2859_",
  "u_regs/_2860_",
  "u_regs/_2861_",
  "u_regs/_2862_",
  "u_regs/_2863_",
  "u_regs/_2864_",
  "u_regs/_2865_",
  "u_regs/_2866_",
  "u_regs/_2867_",
  "u_regs/_2868_",
  "u_regs/_2869_",
  "u_regs/_2870_",
  "u_regs/_2871_",
  "u_regs/_2872_",
  "u_regs/_2873_",
  "u_regs/_2874_",
  "u_regs/_2875_",
  "u_regs/_2876_",
  "u_regs/_2877_",
  "u_regs/_2878_",
  "u_regs/_2879_",
  "u_regs/_2880_",
  "u_regs/_2881_",
  "u_regs/_2882_",
  "u_regs/_2883_",
  "u_regs/_2884_",
  "u_regs/_2885_",
  "u_regs/_2886_",
  "u_regs/_2887_",
  "u_regs/_2888_",
  "u_regs/_2889_",
  "u_regs/_2890_",
  "u_regs/_2891_",
  "u_regs/_2892_",
  "u_regs/_2893_",
  "u_regs/_2894_",
  "u_regs/_2895_",
  "u_regs/_2896_",
  "u_regs/_2897_",
  "u_regs/_2898_",
  "u_regs/_2899_",
  "u_regs/_2900_",
  "u_regs/_2901_",
  "u_regs/_2902_",
  "u_regs/_2903_",
  "u_regs/_2904_",
  "u_regs/_2905_",
  "u_regs/_2906_",
  "u_regs/_2907_",
  "u_regs/_2908_",
  "u_regs/_2909_",
  "u_regs/_2910_",
  "u_regs/_2911_",
  "u_regs/_2912_",
  "u_regs/_2913_",
  "u_regs/_2914_",
  "u_regs/_2915_",
  "u_regs/_2916_",
  "u_regs/_2917_",
  "u_regs/_2920_",
  "u_regs/_2921_",
  "u_regs/_2922_",
  "u_regs/_2923_",
  "u_regs/_2924_",
  "u_regs/_2925_",
  "u_regs/_2926_",
  "u_regs/_2927_",
  "u_regs/_2928_",
  "u_regs/_2929_",
  "u_regs/_2930_",
  "u_regs/_2931_",
  "u_regs/_2932_",
  "u_regs/_2933_",
  "u_regs/_2934_",
  "u_regs/_2935_",
  "u_regs/_2936_",
  "u_regs/_2937_",
  "u_regs/_2938_",
  "u_regs/_2939_",
  "u_regs/_2940_",
  "u_regs/_2941_",
  "u_regs/_2942_",
  "u_regs/_2943_",
  "u_regs/_2944_",
  "u_regs/_2945_",
  "u_regs/_2946_",
  "u_regs/_2947_",
  "u_regs/_2948_",
  "u_regs/_2949_",
  "u_regs/_2950_",
  "u_regs/_2951_",
  "u_regs/_2952_",
  "u_regs/_2953_",
  "u_regs/_2954_",
  "u_regs/_2955_",
  "u_regs/_2956_",
  "u_regs/_2957_",
  "u_regs/_2958_",
  "u_regs/_2959_",
  "u_regs/_2960_",
  "u_regs/_2961_",
  "u_regs/_2962_",
  "u_regs/_2963_",
  "u_regs/_2964_",
  "u_regs/_2965_",
  "u_regs/_2966_",
  "u_regs/_2967_",
  "u_regs/_2968_",
  "u_regs/_2969_",
  "u_regs/_2970_",
  "u_regs/_2971_",
  "u_regs/_2972_",
  "u_regs/_2973_",
  "u_regs/_2974_",
  "u_regs/_2975_",
  "u_regs/_2976_",
  "u_regs/_2977_",
  "u_regs/_2978_",
  "u_regs/_2979_",
  "u_regs/_2980_",
  "u_regs/_2981_",
  "u_regs/_2982_",
  "u_regs/_2983_",
  "u_regs/_2984_",
  "u_regs/_2985_",
  "u_regs/_2986_",
  "u_regs/_2987_",
  "u_regs/_2988_",
  "u_regs/_2989_",
  "u_regs/_2990_",
  "u_regs/_2991_",
  "u_regs/_2992_",
  "u_regs/_2993_",
  "u_regs/_2994_",
  "u_regs/_2995_",
  "u_regs/_2996_",
  "u_regs/_2997_",
  "u_regs/_2998_",
  "u_regs/_2999_",
  "u_regs/_3000_",
  "u_regs/_3002_",
  "u_regs/_3003_",
  "u_regs/_3005_",
  "u_regs/_3006_",
  "u_regs/_3007_",
  "u_regs/_3019_",
  "u_regs/_3020_",
  "u_regs/_3021_",
  "u_regs/_3022_",
  "u_regs/_3023_",
  "u_regs/_3024_",
  "u_regs/_3107_",
  "u_regs/_3108_",
  "u_regs/_3109_",
  "u_regs/_3110_",
  "u_regs/_3111_",
  "u_regs/_3112_",
  "u_regs/_3113_",
  "u_regs/_3114_",
  "u_regs/_3115_",
  "u_regs/_3116_",
  "u_regs/_3117_",
  "u_regs/_3118_",
  "u_regs/_3119_",
  "u_regs/_3120_",
  "u_regs/_3121_",
  "u_regs/_3122_",
  "u_regs/_3123_",
  "u_regs/_3124_",
  "u_regs/_3125_",
  "u_regs/_3126_",
  "u_regs/_3127_",
  "u_regs/_3128_",
  "u_regs/_3129_",
  "u_regs/_3130_",
  "u_regs/_3131_",
  "u_regs/_3132_",
  "u_regs/_3133_",
  "u_regs/_3134_",
  "u_regs/_3135_",
  "u_regs/_3136_",
  "u_regs/_3137_",
  "u_regs/_3138_",
  "u_regs/_3139_",
  "u_regs/_3140_",
  "u_regs/_3141_",
  "u_regs/_3142_",
  "u_regs/_3143_",
  "u_regs/_3144_",
  "u_regs/_3145_",
  "u_regs/_3146_",
  "u_regs/_3147_",
  "u_regs/_3148_",
  "u_regs/_3149_",
  "u_regs/_3150_",
  "u_regs/_3151_",
  "u_regs/_3152_",
  "u_regs/_3153_",
  "u_regs/_3154_",
  "u_regs/_3155_",
  "u_regs/_3156_",
  "u_regs/_3157_",
  "u_regs/_3158_",
  "u_regs/_3159_",
  "u_regs/_3160_",
  "u_regs/_3161_",
  "u_regs/_3162_",
  "u_regs/_3163_",
  "u_regs/_3164_",
  "u_regs/_3165_",
  "u_regs/_3166_",
  "u_regs/_3167_",
  "u_regs/_3168_",
  "u_regs/_3169_",
  "u_regs/_3170_",
  "u_regs/_3171_",
  "u_regs/_3172_",
  "u_regs/_3173_",
  "u_regs/_3174_",
  "u_regs/_3175_",
  "u_regs/_3176_",
  "u_regs/_3177_",
  "u_regs/_3178_",
  "u_regs/_3179_",
  "u_regs/_3180_",
  "u_regs/_3181_",
  "u_regs/_3182_",
  "u_regs/_3183_",
  "u_regs/_3184_",
  "u_regs/_3185_",
  "u_regs/_3186_",
  "u_regs/_3188_",
  "u_regs/_3189_",
  "u_regs/_3190_",
  "u_regs/_3191_",
  "u_regs/_3192_",
  "u_regs/_3193_",
  "u_regs/_3194_",
  "u_regs/_3195_",
  "u_regs/place7128",
  "u_regs/place7129",
  "u_regs/place7219",
  "u_regs/place7285",
  "u_regs/place7287",
  "u_regs/place7288",
  "u_regs/place7429",
  "u_regs/place7430",
  "u_regs/place7431",
  "u_regs/place7432",
  "u_regs/place7433",
  "u_regs/place7507",
  "u_regs/place7510",
  "u_regs/place7512",
  "u_regs/place7514",
  "u_regs/place7516",
  "u_regs/place7517",
  "u_regs/place7519",
  "u_regs/place7520",
  "u_regs/place7522",
  "u_regs/place7523",
  "u_regs/place7524",
  "u_regs/place7575",
  "u_regs/place7576",
  "u_regs/place7577",
  "u_regs/place7578",
  "u_regs/place7579",
  "u_regs/place7580",
  "u_regs/place7581",
  "u_regs/place7584",
  "u_regs/place7585",
  "u_regs/place7586",
  "u_regs/place7587",
  "u_regs/place7588",
  "u_regs/place7589",
  "u_regs/place7590",
  "u_regs/place7591",
  "u_regs/place7592",
  "u_regs/place7593",
  "u_regs/place7594",
  "u_regs/place7613",
  "u_regs/place7614",
  "u_regs/place7615",
  "u_regs/place7622",
  "u_regs/place7623",
  "u_regs/place7624",
  "u_regs/place7625",
  "u_regs/place7626",
  "u_regs/place7627",
  "u_regs/place7628",
  "u_regs/place7629",
  "u_regs/place7631",
  "u_regs/place7632",
  "u_regs/place7633",
  "u_regs/place7634",
  "u_regs/place7635",
  "u_regs/place7636",
  "u_regs/place7638",
  "u_regs/place7641",
  "u_regs/place7643",
  "u_regs/place7644",
  "u_regs/place7940",
  "u_regs/place7948",
  "u_regs/place7953",
  "u_regs/place7957",
  "u_regs/place7958",
  "u_regs/place7971",
  "u_regs/place7972",
  "u_regs/place7983",
  "u_regs/place7988",
  "u_regs/place7992",
  "u_regs/place7995",
  "u_regs/place8013",
  "u_regs/place8015",
  "u_regs/place8037",
  "u_regs/place8039",
  "u_regs/place8256",
  "u_regs/place8263",
  "u_regs/place8267",
  "u_regs/place8270",
  "u_regs/place8275",
  "u_regs/place8277",
  "u_regs/place8290",
  "u_regs/place8292",
  "u_regs/place8294",
  "u_regs/place8301",
  "u_regs/place8554",
  "u_regs/place8558",
  "u_regs/place9367",
]
