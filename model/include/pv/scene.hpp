// ============================================================================
// scene.hpp
// Scene descriptions and synthetic frame rendering
// ============================================================================
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "pv/image.hpp"

namespace pv {

struct Motion {
  std::string type = "translation";
  double vx = 0, vy = 0;
  double vx_amp = 0, vy_amp = 0;
  double period = 16;
  double rotation = 0;
  double zoom = 1.0;
  double cx = (kWidth - 1) / 2.0;
  double cy = (kHeight - 1) / 2.0;

  // Head turn: rest, turn, rest, turn back, rest
  double speed = 0;
  double direction = 0;
  int rest = 10;
  int turn = 30;
};

// Share of the peak speed and rotation rate between frames i and i + 1 of
// a head turn, signed by the direction of the turn
double turn_profile(const Motion& motion, int i);

// Opaque object in front of a camera's background, translating in image
// coordinates. It wraps to the far side once fully outside the image.
struct SceneObject {
  std::string shape = "rectangle";
  double width = 0, height = 0;
  double x = 0, y = 0;
  double vx = 0, vy = 0;
  std::string texture = "flat";
  double value = 0.5;
  uint64_t seed = 1;
};

struct CameraScene {
  uint64_t seed = 1;
  double noise = 0;
  std::string texture = "procedural";
  double contrast = 1.0;
  int step_frame = -1;
  double step_contrast = 1.0;
  int gain_frame = -1;
  double gain = 1.0;
  Motion motion;
  std::vector<SceneObject> objects;
};

// Frame events, applied by the model to the rendered frames
struct SceneEvent {
  std::string kind;
  int camera = 0;
  int frame = 0;
  int rows = 0;
  int until = 0;
  int row = 0;
  int length = 0;
};

struct RegisterWrite {
  int frame = 0;
  uint32_t address = 0;
  uint32_t value = 0;
};

struct Scene {
  int width = kWidth;
  int height = kHeight;
  int frames = 1;
  CameraScene camera[kCameras];
  std::vector<SceneEvent> events;
  std::vector<RegisterWrite> writes;
};

bool parse_scene(const std::string& text, Scene& scene, std::string& error);
bool load_scene(const std::string& path, Scene& scene, std::string& error);
bool register_address(const std::string& name, uint32_t& address);
const char* register_name(uint32_t address);

// Image-to-texture map of one frame, X = A x + b in pixels
struct Affine {
  double a11 = 1, a12 = 0, a21 = 0, a22 = 1, bx = 0, by = 0;
};

Affine camera_transform(const Scene& scene, int camera, int frame);
void map_point(const Affine& from, const Affine& to, double x, double y, double& out_x,
               double& out_y);

// Layer 0 is the background, layer k the camera's object k - 1, later
// objects in front of earlier ones
constexpr int kMaxObjects = 32;
void object_centre(const SceneObject& object, int frame, double& x, double& y);
Affine layer_transform(const Scene& scene, int camera, int layer, int frame);

class Texture {
 public:
  static constexpr int kPeriod = 1024;
  static constexpr int kScale = 2;

  void build(uint64_t seed);
  double sample(double x, double y) const;

 private:
  int size_ = kPeriod * kScale;
  std::vector<float> texels_;
};

// One spot per grid cell at the cell's lowest candidate row, in frame-0
// pixel coordinates
double cell_spot_pattern(double x, double y);

Frame render_frame(const Scene& scene, const Texture& texture, int camera, int frame);

// `objects` holds one texture per object (unused for flat ones). `layers`,
// when given, receives the layer visible at every pixel centre.
Frame render_frame(const Scene& scene, const Texture& texture, const std::vector<Texture>& objects, int camera,
                   int frame, std::vector<uint8_t>* layers);
std::vector<Texture> build_object_textures(const CameraScene& camera);

// Portable generator so that scenes render alike on every host
class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed) {}
  uint64_t next();
  double uniform();
  double uniform(double low, double high) { return low + (high - low) * uniform(); }
  double gaussian();

 private:
  uint64_t state_;
};

}  // namespace pv
