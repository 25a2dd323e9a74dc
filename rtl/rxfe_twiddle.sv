// Twiddle table

module rxfe_twiddle (
  input  logic [4:0]         index,
  output logic signed [17:0] twiddle_re,
  output logic signed [17:0] twiddle_im
);

  // W^t = exp(-j*2*pi*t/64) in units of 2^-16
  always_comb begin
    case (index)
      5'd0: begin
        twiddle_re = 18'sd65536;
        twiddle_im = 18'sd0;
      end
      5'd1: begin
        twiddle_re = 18'sd65220;
        twiddle_im = -18'sd6424;
      end
      5'd2: begin
        twiddle_re = 18'sd64277;
        twiddle_im = -18'sd12785;
      end
      5'd3: begin
        twiddle_re = 18'sd62714;
        twiddle_im = -18'sd19024;
      end
      5'd4: begin
        twiddle_re = 18'sd60547;
        twiddle_im = -18'sd25080;
      end
      5'd5: begin
        twiddle_re = 18'sd57798;
        twiddle_im = -18'sd30893;
      end
      5'd6: begin
        twiddle_re = 18'sd54491;
        twiddle_im = -18'sd36410;
      end
      5'd7: begin
        twiddle_re = 18'sd50660;
        twiddle_im = -18'sd41576;
      end
      5'd8: begin
        twiddle_re = 18'sd46341;
        twiddle_im = -18'sd46341;
      end
      5'd9: begin
        twiddle_re = 18'sd41576;
        twiddle_im = -18'sd50660;
      end
      5'd10: begin
        twiddle_re = 18'sd36410;
        twiddle_im = -18'sd54491;
      end
      5'd11: begin
        twiddle_re = 18'sd30893;
        twiddle_im = -18'sd57798;
      end
      5'd12: begin
        twiddle_re = 18'sd25080;
        twiddle_im = -18'sd60547;
      end
      5'd13: begin
        twiddle_re = 18'sd19024;
        twiddle_im = -18'sd62714;
      end
      5'd14: begin
        twiddle_re = 18'sd12785;
        twiddle_im = -18'sd64277;
      end
      5'd15: begin
        twiddle_re = 18'sd6424;
        twiddle_im = -18'sd65220;
      end
      5'd16: begin
        twiddle_re = 18'sd0;
        twiddle_im = -18'sd65536;
      end
      5'd17: begin
        twiddle_re = -18'sd6424;
        twiddle_im = -18'sd65220;
      end
      5'd18: begin
        twiddle_re = -18'sd12785;
        twiddle_im = -18'sd64277;
      end
      5'd19: begin
        twiddle_re = -18'sd19024;
        twiddle_im = -18'sd62714;
      end
      5'd20: begin
        twiddle_re = -18'sd25080;
        twiddle_im = -18'sd60547;
      end
      5'd21: begin
        twiddle_re = -18'sd30893;
        twiddle_im = -18'sd57798;
      end
      5'd22: begin
        twiddle_re = -18'sd36410;
        twiddle_im = -18'sd54491;
      end
      5'd23: begin
        twiddle_re = -18'sd41576;
        twiddle_im = -18'sd50660;
      end
      5'd24: begin
        twiddle_re = -18'sd46341;
        twiddle_im = -18'sd46341;
      end
      5'd25: begin
        twiddle_re = -18'sd50660;
        twiddle_im = -18'sd41576;
      end
      5'd26: begin
        twiddle_re = -18'sd54491;
        twiddle_im = -18'sd36410;
      end
      5'd27: begin
        twiddle_re = -18'sd57798;
        twiddle_im = -18'sd30893;
      end
      5'd28: begin
        twiddle_re = -18'sd60547;
        twiddle_im = -18'sd25080;
      end
      5'd29: begin
        twiddle_re = -18'sd62714;
        twiddle_im = -18'sd19024;
      end
      5'd30: begin
        twiddle_re = -18'sd64277;
        twiddle_im = -18'sd12785;
      end
      5'd31: begin
        twiddle_re = -18'sd65220;
        twiddle_im = -18'sd6424;
      end
    endcase
  end

endmodule
