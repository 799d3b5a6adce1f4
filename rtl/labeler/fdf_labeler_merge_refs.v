// ============================================================================
// fdf_labeler_merge_refs.v  feature reference merge of three records
// ============================================================================
// Within a record the second reference is valid only with the first and
// differs from it. A missing reference is an all-zero word, and the valid
// bits of a record that is not merged are clear. Bit 2i+j of same is set when
// other reference i and pixel reference j have equal label and generation,
// counting from 0. other_leads is set when the other record comes first and
// holds a reference.
module fdf_labeler_merge_refs (
    input  wire [16:0] base_first,
    input  wire [16:0] base_second,
    input  wire [16:0] other_first,
    input  wire [16:0] other_second,
    input  wire        other_leads,
    input  wire [16:0] pixel_first,
    input  wire [16:0] pixel_second,
    input  wire [3:0]  same,
    output wire [16:0] kept_first,
    output wire [16:0] kept_second,
    output wire        crowded
);

    // ========================================================================
    // Other and pixel references without the base
    // ========================================================================
    // These depend only on the two records beside the accumulator, so they
    // stay off the accumulator loop.
    wire [15:0] other_1 = other_first[15:0],  other_2 = other_second[15:0];
    wire [15:0] pixel_1 = pixel_first[15:0],  pixel_2 = pixel_second[15:0];

    wire other_1_valid = other_first[16];
    wire other_2_valid = other_second[16];
    wire pixel_1_valid = pixel_first[16];
    wire pixel_2_valid = pixel_second[16];

    wire other_1_is_pixel_1 = same[0];
    wire other_1_is_pixel_2 = same[1];
    wire other_2_is_pixel_1 = same[2];
    wire other_2_is_pixel_2 = same[3];

    // The joined list is the first two distinct references of other then
    // pixel, and a third distinct one marks it crowded.
    wire joined_1_other   = other_1_valid;
    wire joined_1_pixel   = !other_1_valid && pixel_1_valid;
    wire joined_2_other   = other_2_valid;
    wire joined_2_pixel_1 = other_1_valid && !other_2_valid && pixel_1_valid && !other_1_is_pixel_1;
    wire joined_2_pixel_2 = other_1_valid ? !other_2_valid && pixel_2_valid && !other_1_is_pixel_2 &&
                                            !(pixel_1_valid && !other_1_is_pixel_1)
                                          : pixel_2_valid;

    wire joined_1_valid = joined_1_other || joined_1_pixel;
    wire joined_2_valid = joined_2_other || joined_2_pixel_1 || joined_2_pixel_2;

    wire joined_crowded = other_2_valid ?
                              (pixel_1_valid && !other_1_is_pixel_1 && !other_2_is_pixel_1) ||
                              (pixel_2_valid && !other_1_is_pixel_2 && !other_2_is_pixel_2) :
                              other_1_valid && pixel_2_valid && !other_1_is_pixel_1 && !other_1_is_pixel_2;

    // ========================================================================
    // Base against the joined list
    // ========================================================================
    wire [15:0] base_1 = base_first[15:0], base_2 = base_second[15:0];
    wire        base_1_valid = base_first[16];
    wire        base_2_valid = base_second[16];

    wire base_1_is_other_1 = base_1 == other_1,  base_2_is_other_1 = base_2 == other_1;
    wire base_1_is_other_2 = base_1 == other_2,  base_2_is_other_2 = base_2 == other_2;
    wire base_1_is_pixel_1 = base_1 == pixel_1,  base_2_is_pixel_1 = base_2 == pixel_1;
    wire base_1_is_pixel_2 = base_1 == pixel_2,  base_2_is_pixel_2 = base_2 == pixel_2;

    wire base_1_is_joined_1 = base_1_valid && (joined_1_other   && base_1_is_other_1 ||
                                               joined_1_pixel   && base_1_is_pixel_1);
    wire base_1_is_joined_2 = base_1_valid && (joined_2_other   && base_1_is_other_2 ||
                                               joined_2_pixel_1 && base_1_is_pixel_1 ||
                                               joined_2_pixel_2 && base_1_is_pixel_2);
    wire base_2_is_joined_2 = base_2_valid && (joined_2_other   && base_2_is_other_2 ||
                                               joined_2_pixel_1 && base_2_is_pixel_1 ||
                                               joined_2_pixel_2 && base_2_is_pixel_2);

    // ========================================================================
    // Kept references
    // ========================================================================
    // With the base first, the result is the first two distinct of the base
    // then the joined list. With the other record first, which only matters
    // when it holds a reference, its first reference leads the joined list,
    // so the joined list stands for the other record.
    wire other_order = other_leads;

    wire [16:0] joined_1 = {17{joined_1_other}}   & other_first |
                           {17{joined_1_pixel}}   & pixel_first;
    wire [16:0] joined_2 = {17{joined_2_other}}   & other_second |
                           {17{joined_2_pixel_1}} & pixel_first  |
                           {17{joined_2_pixel_2}} & pixel_second;

    // The second reference is chosen last by the base's first reference
    // meeting the head of the joined list, which is the latest signal.
    wire [16:0] second_met   = base_2_valid && !(other_order && other_2_valid) ? base_second : joined_2;
    wire [16:0] second_apart = other_order  ? (!other_2_valid && base_1_valid ? base_first : joined_2) :
                               !base_1_valid ? joined_2    :
                               base_2_valid  ? base_second : joined_1;

    assign kept_first  = other_order || !base_1_valid ? joined_1 : base_first;
    assign kept_second = base_1_is_joined_1 ? second_met : second_apart;

    // ========================================================================
    // Crowding
    // ========================================================================
    // Crowding is a sum of terms, each pairing a weight formed from the valid
    // bits and the order with the compares that make a reference new, so the
    // compares do not pass through the order selects.
    wire base_1_apart   = !base_1_valid ||
                          !((joined_1_other && base_1_is_other_1) || (joined_2_other && base_1_is_other_2) ||
                            ((joined_1_pixel || joined_2_pixel_1) && base_1_is_pixel_1) ||
                            (joined_2_pixel_2 && base_1_is_pixel_2));
    wire base_2_apart   = !base_2_valid ||
                          !((joined_1_other && base_2_is_other_1) || (joined_2_other && base_2_is_other_2) ||
                            ((joined_1_pixel || joined_2_pixel_1) && base_2_is_pixel_1) ||
                            (joined_2_pixel_2 && base_2_is_pixel_2));
    wire joined_1_apart = !(base_1_valid && joined_1_other && base_1_is_other_1) &&
                          !(base_1_valid && joined_1_pixel && base_1_is_pixel_1) &&
                          !(base_2_valid && joined_1_other && base_2_is_other_1) &&
                          !(base_2_valid && joined_1_pixel && base_2_is_pixel_1);
    wire joined_2_apart = !base_1_is_joined_2 && !base_2_is_joined_2;

    wire weight_joined_1        = !other_order && base_2_valid && joined_1_valid ||
                                  other_order && !other_2_valid && base_1_valid && base_2_valid;
    wire weight_joined_2        = !other_order && base_2_valid && joined_2_valid;
    wire weight_base_1          = !other_order && !base_2_valid && base_1_valid && joined_1_valid &&
                                  joined_2_valid ||
                                  other_order && other_2_valid && base_1_valid;
    wire weight_base_2          = other_order && other_2_valid && base_2_valid;
    wire weight_base_1_joined_2 = other_order && !other_2_valid && base_1_valid && joined_2_valid;
    wire weight_base_2_joined_2 = other_order && !other_2_valid && base_2_valid && joined_2_valid;

    assign crowded = joined_crowded ||
                     weight_joined_1        && joined_1_apart ||
                     weight_joined_2        && joined_2_apart ||
                     weight_base_1          && base_1_apart   ||
                     weight_base_2          && base_2_apart   ||
                     weight_base_1_joined_2 && base_1_apart   && !base_2_is_joined_2 ||
                     weight_base_2_joined_2 && base_2_apart   && !base_1_is_joined_2;

endmodule
