// Deliberately broken job list: the second level-one masking job starts one cycle early, so its reads meet a masking-line write and its high-band write-back meets a model read.
package chn_job_pkg;

  // Cycles are counted from the first cycle of a frame, at the SRAM pins. A job
  // listed at cycle c has its first address on the macro pins in cycle c, so the
  // scheduler issues it in cycle c - 1. Columns ending in _8 hold the list for
  // LANES = 8 and those ending in _4 the list for LANES = 4.

  localparam int SPLITTERS = 7;

  // A delay line half is a ring of blocks of L samples, two blocks to each
  // group of four words of a bank.
  localparam int RING_BLOCKS = 18;
  localparam int MODEL_JOBS = 12;
  localparam int MASK_JOBS = 8;

  // frame and job lengths
  localparam int FRAME_8 = 128;
  localparam int FRAME_4 = 256;
  localparam int MODEL_READS_8 = 8;
  localparam int MODEL_READS_4 = 16;
  localparam int MASK_READS_8 = 7;
  localparam int MASK_READS_4 = 14;

  // A frame that does not follow the previous one directly starts at least this
  // many cycles after its end, so that the tail of the previous frame is over.
  localparam int FRAME_GAP = 8;

  // model jobs
  localparam int MODEL_SPLITTER [MODEL_JOBS] = '{0, 3, 1, 0, 4, 2, 0, 5, 1, 0, 6, 2};
  localparam int MODEL_START_8 [MODEL_JOBS] = '{2, 11, 23, 34, 43, 55, 66, 75, 87, 98, 107, 119};
  localparam int MODEL_START_4 [MODEL_JOBS] = '{2, 19, 47, 66, 83, 111, 130, 147, 175, 194, 211, 239};

  // masking jobs
  localparam int MASK_SPLITTER [MASK_JOBS] = '{0, 3, 1, 4, 2, 5, 0, 6};
  localparam int MASK_START_8 [MASK_JOBS] = '{17, 28, 49, 60, 81, 92, 112, 124};
  localparam int MASK_START_4 [MASK_JOBS] = '{24, 52, 88, 116, 152, 180, 216, 244};

  // model job accesses, relative to its first read
  localparam int INPUT_WRITE = -1;
  localparam int MASK_COPY_READ = 1;
  localparam int MASK_COPY_WRITE = 4;
  localparam int COPY_WRITE_8 = 8;
  localparam int COPY_WRITE_4 = 16;
  localparam int YA_WRITE_8 = 15;
  localparam int YA_WRITE_4 = 23;

  // masking job accesses, relative to its first read
  localparam int HIGH_READ_8 = 4;
  localparam int HIGH_READ_4 = 12;
  localparam int LOW_WRITE_8 = 14;
  localparam int LOW_WRITE_4 = 21;
  localparam int HIGH_WRITE_8 = 15;
  localparam int HIGH_WRITE_4 = 22;

endpackage
