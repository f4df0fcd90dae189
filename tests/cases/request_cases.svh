// Directed request cases

// name, coupon per 100, frequency, day count, periods, length, reciprocal (0 from the length),
// settlement less previous coupon day in the bond's day count and in the other one,
// kind, yield or spread, benchmark yield, tag (-1 any), status (-1 any)

// settlement outside the stored coupon period
request_case("settlement a day before the previous coupon", coupon_code(5.0), 1, 0, 20, 182, 0, -1, 10, 0, percent_rate(4.0), 0, -1, TERMS_ERROR);
request_case("settlement 300 days before the previous coupon", coupon_code(5.0), 1, 0, 20, 182, 0, -300, 10, 0, percent_rate(4.0), 0, -1, TERMS_ERROR);
request_case("settlement on the next coupon day", coupon_code(5.0), 1, 0, 20, 182, 0, 182, 10, 0, percent_rate(4.0), 0, -1, TERMS_ERROR);
request_case("settlement 40 days after the next coupon day", coupon_code(5.0), 2, 0, 20, 91, 0, 131, 10, 0, percent_rate(4.0), 0, -1, TERMS_ERROR);
request_case("no periods left", coupon_code(5.0), 1, 0, 0, 182, 0, 10, 10, 0, percent_rate(4.0), 0, -1, TERMS_ERROR);
request_case("30/360 settlement before the previous coupon", coupon_code(4.0), 1, 1, 12, 180, 0, -5, 10, 0, percent_rate(4.0), 0, -1, TERMS_ERROR);
request_case("30/360 settlement on the next coupon day", coupon_code(4.0), 3, 1, 12, 30, 0, 30, 10, 1, percent_rate(0.5), percent_rate(3.5), -1, TERMS_ERROR);
request_case("30/360 bond with the actual day outside the period", coupon_code(4.0), 1, 1, 12, 180, 0, 10, -50, 0, percent_rate(4.0), 0, -1, PRICED);
request_case("actual bond with the 30/360 day outside the period", coupon_code(4.0), 1, 0, 12, 181, 0, 10, 500, 0, percent_rate(4.0), 0, -1, PRICED);
request_case("accrued fraction of one", coupon_code(4.0), 0, 0, 5, 100, 28'hFFF_FFFF, 20, 10, 0, percent_rate(4.0), 0, -1, TERMS_ERROR);
request_case("spread with a terms error", coupon_code(4.0), 0, 0, 5, 365, 0, 400, 10, 1, percent_rate(1.0), percent_rate(3.0), -1, TERMS_ERROR);

// period edges
request_case("first day of the period", coupon_code(6.0), 1, 0, 20, 182, 0, 0, 0, 0, percent_rate(4.0), 0, -1, PRICED);
request_case("last day of the period", coupon_code(6.0), 1, 0, 20, 182, 0, 181, 0, 0, percent_rate(4.0), 0, -1, PRICED);
request_case("one period left", coupon_code(6.0), 2, 0, 1, 91, 0, 45, 0, 0, percent_rate(4.0), 0, -1, PRICED);
request_case("zero coupon", coupon_code(0.0), 0, 0, 10, 365, 0, 100, 0, 0, percent_rate(4.0), 0, -1, PRICED);
request_case("shortest period", coupon_code(6.0), 3, 0, 40, 17, 0, 16, 0, 0, percent_rate(4.0), 0, -1, PRICED);

// yields out of range
request_case("yield zero", coupon_code(5.0), 1, 0, 20, 182, 0, 30, 0, 0, 0, 0, -1, YIELD_RANGE);
request_case("yield of minus one unit", coupon_code(5.0), 1, 0, 20, 182, 0, 30, 0, 0, -1, 0, -1, YIELD_RANGE);
request_case("most negative yield", coupon_code(5.0), 1, 0, 20, 182, 0, 30, 0, 0, -(64'sd1 <<< 35), 0, -1, YIELD_RANGE);
request_case("spread sum zero", coupon_code(5.0), 1, 0, 20, 182, 0, 30, 0, 1, -percent_rate(3.0), percent_rate(3.0), -1, YIELD_RANGE);
request_case("spread sum negative", coupon_code(5.0), 1, 0, 20, 182, 0, 30, 0, 1, -percent_rate(4.0), percent_rate(3.0), -1, YIELD_RANGE);
request_case("spread sum above the range", coupon_code(5.0), 1, 0, 20, 182, 0, 30, 0, 1, (64'sd1 <<< 35) - 1, 1, -1, YIELD_RANGE);
request_case("spread sum of two largest yields", coupon_code(5.0), 1, 0, 20, 182, 0, 30, 0, 1, (64'sd1 <<< 35) - 1, (64'sd1 <<< 35) - 1, -1, YIELD_RANGE);
request_case("spread sum below the range", coupon_code(5.0), 1, 0, 20, 182, 0, 30, 0, 1, -(64'sd1 <<< 35), -1, -1, YIELD_RANGE);
request_case("spread sum at the top of the range", coupon_code(5.0), 1, 0, 20, 182, 0, 30, 0, 1, (64'sd1 <<< 35) - 2, 1, -1, -1);
request_case("yield at the top of the range", coupon_code(5.0), 1, 0, 20, 182, 0, 30, 0, 0, (64'sd1 <<< 35) - 1, 0, -1, -1);
request_case("discount factor rounds to one, annual", coupon_code(5.0), 0, 0, 20, 365, 0, 0, 0, 0, 1, 0, -1, YIELD_RANGE);
request_case("discount factor rounds to one, monthly", coupon_code(5.0), 3, 0, 20, 30, 0, 0, 0, 0, 1, 0, -1, YIELD_RANGE);

// prices out of range
request_case("Horner sum saturates", coupon_code(12.0), 0, 0, 40, 365, 0, 182, 0, 0, percent_rate(2.0), 0, -1, PRICE_RANGE);
request_case("clean price below zero", coupon_code(10.0), 0, 0, 20, 365, 0, 219, 0, 0, (64'sd1 <<< 35) - 1, 0, -1, PRICE_RANGE);
request_case("price above 256 by spread", coupon_code(20.0), 0, 0, 10, 365, 0, 10, 0, 1, percent_rate(-1.0), percent_rate(2.0), -1, PRICE_RANGE);

// queued-record fields at their limits
request_case_at("every field at its limit", 1023, 127, 24'hFF_FFFF, 3, 0, 255, 511, 0, 510, 0, 1, (64'sd1 <<< 35) - 1, -(64'sd1 <<< 35) + 1 + percent_rate(5.0), 4095, -1);
request_case_at("every field at its limit, most negative spread", 1022, 126, 24'hFF_FFFF, 3, 1, 255, 511, 0, 510, 0, 1, -(64'sd1 <<< 35), (64'sd1 <<< 35) - 1, 0, YIELD_RANGE);
request_case_at("difference field at 511", 1021, 125, 24'hFF_FFFF, 3, 0, 255, 511, 0, 511, 0, 1, percent_rate(1.0), percent_rate(3.0), 4094, TERMS_ERROR);
request_case("largest reciprocal, accrued fraction just below one", coupon_code(255.0), 3, 0, 255, 30, 28'hFFF_FFFF, 16, 0, 0, percent_rate(5.0), 0, -1, -1);
request_case("largest reciprocal on the coupon day", coupon_code(5.0), 1, 0, 20, 182, 28'hFFF_FFFF, 0, 0, 0, percent_rate(5.0), 0, -1, PRICED);
request_case("largest coupon, one monthly period", 24'hFF_FFFF, 3, 0, 1, 30, 0, 29, 0, 0, percent_rate(5.0), 0, -1, PRICED);
