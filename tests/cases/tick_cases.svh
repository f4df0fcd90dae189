// Directed tick cases

// name, coupon per 100, frequency, day count, periods, length, reciprocal (0 from the length),
// seed yield in percent, target yield in percent (or a negative number to use the raw price),
// raw clean price (8.24), settlement less previous coupon day, expected reason (-1 any),
// and whether an early iteration must clamp

// clamped early, converging
tick_case("zero coupon 30 years from 2% to 0.3%", coupon_code(0.0), 0, 0, 30, 365, 0, 2.0, 0.3, 0, 100, SOLVE_OK, 1);
tick_case("zero coupon 30 years semiannual from 2% to 0.3%", coupon_code(0.0), 1, 0, 60, 182, 0, 2.0, 0.3, 0, 60, SOLVE_OK, 1);
tick_case("seed below the lowest yield", coupon_code(3.0), 1, 0, 20, 182, 0, 0.0, 1.0, 0, 20, SOLVE_OK, 0);

// failing ticks
tick_case("fourth iterate clamped at the lowest yield", coupon_code(5.0), 1, 0, 10, 182, 0, 4.0, -1.0, 32'hFA00_0000, 20, SOLVE_CLAMPED, 0);
tick_case("fourth iterate clamped at the highest yield", coupon_code(5.0), 1, 0, 10, 182, 0, 790.0, -1.0, 32'h0000_0100, 20, SOLVE_CLAMPED, 0);
tick_case("settlement before the previous coupon", coupon_code(5.0), 1, 0, 10, 182, 0, 4.0, 4.1, 0, -1, SOLVE_TERMS, 0);
tick_case("settlement on the next coupon day", coupon_code(5.0), 1, 0, 10, 182, 0, 4.0, 4.1, 0, 182, SOLVE_TERMS, 0);
tick_case("no periods left", coupon_code(5.0), 1, 0, 0, 182, 0, 4.0, -1.0, 32'h6400_0000, 20, SOLVE_TERMS, 0);
tick_case("65 periods", coupon_code(5.0), 1, 0, 65, 182, 0, 4.0, 4.1, 0, 20, SOLVE_TERMS, 0);
tick_case("accrued fraction of one", coupon_code(5.0), 0, 0, 10, 100, 28'hFFF_FFFF, 4.0, -1.0, 32'h6400_0000, 20, SOLVE_TERMS, 0);
tick_case("saturated price sum", coupon_code(200.0), 0, 0, 64, 365, 0, 0.1, 0.2, 0, 20, SOLVE_SATURATED, 0);

// period counts at the edges of the split into halves
tick_case("one period", coupon_code(5.0), 1, 0, 1, 182, 0, 4.0, 4.3, 0, 20, SOLVE_OK, 0);
tick_case("two periods", coupon_code(5.0), 1, 0, 2, 182, 0, 4.0, 4.3, 0, 20, SOLVE_OK, 0);
tick_case("three periods", coupon_code(5.0), 1, 0, 3, 182, 0, 4.0, 4.3, 0, 20, SOLVE_OK, 0);
tick_case("four periods", coupon_code(5.0), 1, 0, 4, 182, 0, 4.0, 4.3, 0, 20, SOLVE_OK, 0);
tick_case("64 periods", coupon_code(5.0), 1, 0, 64, 182, 0, 4.0, 4.3, 0, 20, SOLVE_OK, 0);
tick_case("64 periods, 30/360, monthly", coupon_code(2.0), 3, 1, 64, 30, 0, 3.0, 2.8, 0, 29, SOLVE_OK, 0);
